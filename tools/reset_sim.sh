#!/usr/bin/env bash
set -euo pipefail
kind=$1
work=$2
mkdir -p "$work"

# NETLIST OF THE ROUTED DATABASE
# It holds fill, taps and tree buffers, whose models come with the others.
if [ "$kind" = routed ]; then
    cat > "$work/write_netlist.tcl" <<SCRIPT
read_db $(realpath "$DATABASE")
write_verilog $work/layout.v
SCRIPT
    rm -f "$work/layout.v"
    laypnr -threads "$THREADS" -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    NETLIST=$work/layout.v
fi

# FILE LIST
# The kit's models stand for every cell, the clock gate of the RTL included.
python3 scripts/cell_models.py --out "$work/cells"
{
    echo tests/reset_x_tb.sv
    ls tb/macros/*.sv
    cat "$work/cells/cells.f"
    if [ "$kind" = rtl ]; then
        printf '%s\n' $RTL_FILES
    else
        echo "$NETLIST"
    fi
} > "$work/files.f"

# SIMULATION
# Four states throughout. The cells' specify blocks are left out, so that an
# unknown value comes from the logic alone.
rm -f "$work/status.txt" "$work/result.txt" "$work/sim.log"
status=0

# The routed netlist's scan chains are stitched, so scan_out is not judged.
plusargs=()
if [ "$kind" = routed ]; then
    plusargs+=(+stitched)
fi
poppy sim -f "$work/files.f" --top reset_x_tb -nospecify --threads "$THREADS" --seed 1 "${plusargs[@]}" \
    --status "$work/status.txt" --status-ended > "$work/sim.log" 2>&1 || status=$?

# RESULT
# The simulator's exit, how the run ended and its failed assertions, in words
# that the judge reads. Its times are in ticks of 1 ps, the finest precision of
# the sources.
{
    echo "exit $status"
    sed -n 2p "$work/status.txt" 2> /dev/null | awk '{ printf "ended %s %.3f\n", $1, $2 / 1000 }' || true
    awk '/^(ERROR|FATAL): .*(ProcAssertFail|assertion)/ { where = $2; getline; printf "assertion %.3f %s\n", $2 / 1000, where }' \
        "$work/sim.log"
} > "$work/result.txt"
