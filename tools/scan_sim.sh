#!/usr/bin/env bash
set -euo pipefail
build=$1
work=$build/scan_shift
netlist=${2:-$work/prs_engine.v}
mkdir -p "$work"

database=${DATABASE:-$build/7_eco.odb}
chains=${CHAINS:-$build/reports/5_cts_scan_chains.txt}

# NETLIST
# A second argument names a netlist to simulate in place of the routed one.
if [ $# -lt 2 ]; then
    cat > "$work/write_netlist.tcl" <<SCRIPT
read_db $database
write_verilog $netlist
SCRIPT
    laypnr -threads "$THREADS" -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi

python3 scripts/scan_shift.py --chains "$chains" --netlist "$netlist" --out "$work"

# SIMULATION
# Four states, the cells' specify blocks off, so that unknown bits fail.
start=$(date +%s)
status=0
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --threads "$THREADS" --seed 1 \
    "+lengths=$work/lengths.hex" > "$work/sim.log" 2>&1 || status=$?
echo "scan shift: simulation took $(( $(date +%s) - start )) s, exit $status" >> "$work/sim.log"
grep '^scan shift' "$work/sim.log"
[ "$status" -eq 0 ] && grep -q '^scan shift: pass' "$work/sim.log"
