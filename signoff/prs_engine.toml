include = "signoff/prs_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/prs_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SEVEN-LAYER TECHNOLOGY
[platform]
lef = ["build/flow/platform/tech7.lef", "build/flow/platform/asap7sc7p5t_28_L_1x_220121a.lef", "build/flow/platform/asap7sc7p5t_28_SL_1x_220121a.lef"]

# SHIFT-MODE PORT BUDGETS
# The tester drives and samples every data port against scan_clk in shift mode,
# with 30% of the 10 ns shift period on each side.
[[timing.port]]
name = ["ing_*", "rpt_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"
