#!/usr/bin/env bash
set -euo pipefail
build=$(realpath "$1")
work=$build/equivalence
netlist=$build/synth/$TOP.v

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below. Hard
# links keep the netlist and the synthesis stages from being copied.
rm -rf "$work"
mkdir -p "$work/in"
ln "$netlist" "$work/in/net.v"
cp -al "$build/synth/stages" "$work/in/stages"

# REFERENCE
libraries=$(tclsh <<< 'source $::env(FLOW_DIR)/settings.tcl; puts [corner_libraries SS]')
library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$TOP" -G "LANES=$LANES" "${library_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $RTL_FILES

# Findings that name x, z, undriven signals or case pragmas are printed, since
# the job lets an x of the reference take any value (golden_x: dont_care).
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/findings.txt" || true

# JOB
# Both clocks are listed, so the glitch rule is off; crossings are left to
# sign-off. Scan shift is held off, as in the functional mode.
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fe_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIVALENCE_SECONDS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
