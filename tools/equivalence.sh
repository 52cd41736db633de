#!/usr/bin/env bash
set -euo pipefail
build=$(realpath "$1")
database=${2:-}
libraries=$(tclsh <<< 'source $::env(FLOW_DIR)/settings.tcl; puts [corner_libraries SS]')

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below. Hard
# links keep the netlist and the synthesis stages from being copied.
if [ -z "$database" ]; then
    work=$build/equivalence
    rm -rf "$work"
    mkdir -p "$work/in"
    ln "$build/synth/$TOP.v" "$work/in/net.v"
    remove_ports=()
else
    work=$build/equivalence_routed
    rm -rf "$work"
    mkdir -p "$work/in"

    # ROUTED NETLIST
    # The taps have no timing library cell, and the checker drops them. The
    # stitched chains drive scan_out, which the RTL ties low, so the port is taken off
    # the reference and turned into a wire in the netlist.
    cat > "$work/write_netlist.tcl" <<SCRIPT
foreach library {$libraries} {
    read_liberty \$library
}
read_db $(realpath "$database")
write_verilog $work/layout.v
SCRIPT
    laypnr -threads "$THREADS" -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    python3 - "$work/layout.v" "$work/in/net.v" <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
header, count = re.subn(r"(module\s+\w+\s*\()([^;]*?)(\);)",
                        lambda match: match.group(1) + re.sub(r",?\s*scan_out\b", "", match.group(2)) + match.group(3),
                        text, count=1)
body, declared = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", header, count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit("the routed netlist has no scan_out port to take off")
open(sys.argv[2], "w").write(body)
SCRIPT
    remove_ports=(--remove-port scan_out)
fi
cp -al "$build/synth/stages" "$work/in/stages"

# REFERENCE
library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$TOP" -G "LANES=$LANES" "${library_options[@]}" \
    "${remove_ports[@]}" -o "$work/in/ref.v" --findings "$work/findings.txt" $RTL_FILES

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
