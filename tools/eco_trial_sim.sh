#!/usr/bin/env bash
set -euo pipefail
kind=$1
work=$2
mkdir -p "$work"

# NETLIST
# rtl takes RTL_FILES, netlist takes NETLIST, routed writes the netlist of DATABASE.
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
    echo tests/header_errors_tb.sv
    ls tb/macros/*.sv
    cat "$work/cells/cells.f"
    if [ "$kind" = rtl ]; then
        printf '%s\n' $RTL_FILES
    else
        echo "$NETLIST"
    fi
} > "$work/files.f"

# SIMULATION
# Four states, the cells' specify blocks off.
rm -f "$work/sim.log"
start=$(date +%s)
status=0
poppy sim -f "$work/files.f" --top header_errors_tb -nospecify --threads "$THREADS" --seed 1 \
    > "$work/sim.log" 2>&1 || status=$?
echo "header errors: simulation took $(( $(date +%s) - start )) s, exit $status" >> "$work/sim.log"
grep '^header errors' "$work/sim.log"
[ "$status" -eq 0 ] && grep -q '^header errors: pass' "$work/sim.log"
