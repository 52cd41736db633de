include = ["signoff/prs_engine.limits.toml", "signoff/power_sources.toml", "signoff/prs_engine_common.toml"]
design = "design.json"
# The bench's 1 ms stream run on the routed netlist, fill and all, needs more
# than the 20 minutes that a gate-level run gets by default on a loaded machine.
patience = 2

[files]
synth = "build/flow/synth/prs_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SEVEN-LAYER TECHNOLOGY
[platform]
lef = ["build/flow/platform/tech7.lef", "build/flow/platform/asap7sc7p5t_28_L_1x_220121a.lef", "build/flow/platform/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1350" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1350" }
