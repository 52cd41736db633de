#!/usr/bin/env bash
set -euo pipefail
database=$1
work=$2
mkdir -p "$work"
rm -f "$work"/*.saif "$work"/*.status "$work"/*.log "$work/result.txt"

# NETLIST OF THE DATABASE
cat > "$work/write_netlist.tcl" <<SCRIPT
read_db $database
write_verilog $work/layout.v
SCRIPT
laypnr -threads "$THREADS" -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 scripts/cell_models.py --out "$work/cells"

# WINDOWS
# A run of the workload on the RTL, at the grade's core period, gives the
# times of the two windows. Its exit is not judged here, only its FIGURE lines
# and verdict, which the judge reads from its log.
{ echo tb/prs_engine_tb.sv; ls tb/macros/*.sv; cat "$work/cells/cells.f"; printf '%s\n' $RTL_FILES; } > "$work/rtl.f"
poppy sim -f "$work/rtl.f" --timescale 1ns/1ps --top prs_engine_tb --threads "$THREADS" --seed 1 +test=workload \
    "+period_ns=$CORE_PERIOD_NS" \
    > "$work/rtl.log" 2>&1 || true
window() {
    grep -m1 "^FIGURE $1 " "$work/rtl.log" | awk '{ printf "%d", $3 * 1000 + 0.5 }' || true
}
full_start=$(window full_start_ns)
full_end=$(window full_end_ns)
idle_start=$(window idle_start_ns)
idle_end=$(window idle_end_ns)

# ACTIVITY
# The stitched chains drive scan_out from flops that may have no reset, so a
# second top holds it low. Only activity is judged in these runs.
# The layout's netlist runs in four states from the start of the workload, and
# the simulator records each net's activity from a window's start and stops at
# its end (ticks of 1 ps). The two windows run side by side, and the idle one,
# which ends five times later, gets the threads that the full one leaves.
{
    echo tb/prs_engine_tb.sv
    echo tests/scan_out_hold.sv
    ls tb/macros/*.sv
    cat "$work/cells/cells.f"
    echo "$work/layout.v"
} > "$work/netlist.f"
record_window() {
    local name=$1 from=$2 to=$3 threads=$4
    poppy sim -f "$work/netlist.f" --timescale 1ns/1ps --top prs_engine_tb --top scan_out_hold -nospecify \
        --threads "$threads" --seed 1 \
        +test=workload "+period_ns=$CORE_PERIOD_NS" --activity "$work/$name.saif" --activity-scope prs_engine_tb.dut \
        --activity-from "$from" -timeout "$to" --status "$work/$name.status" --status-ended > "$work/$name.log" 2>&1 || true
    python3 scripts/pin_activity.py --saif "$work/$name.saif" --netlist "$work/layout.v" --scope prs_engine_tb/dut \
        --out "$work/${name}_pins.saif" >> "$work/$name.log" 2>&1 || true
}
if [ -n "$full_start" ] && [ -n "$full_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ]; then
    record_window full "$full_start" "$full_end" 1 &
    record_window idle "$idle_start" "$idle_end" $(( THREADS > 1 ? THREADS - 1 : 1 )) &
    wait
fi

# POWER
for name in full idle; do
    if [ -s "$work/${name}_pins.saif" ]; then
        POWER_DB=$database SAIF=$work/${name}_pins.saif SAIF_SCOPE=prs_engine_tb/dut \
            laypnr -threads "$THREADS" -no_splash -exit scripts/window_power.tcl > "$work/${name}_power.log" 2>&1 || true
    fi
done

# RESULT
# How each window's run ended, in ns, for the judge.
for name in full idle; do
    sed -n 2p "$work/$name.status" 2> /dev/null | awk -v name="$name" '{ printf "window %s %s %.3f\n", name, $1, $2 / 1000 }' \
        || true
done > "$work/result.txt"
