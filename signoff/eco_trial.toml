include = ["signoff/prs_engine.limits.toml", "signoff/power_sources.toml", "signoff/prs_engine_common.toml"]
design = "build/eco_trial/design.json"
# The bench's 1 ms stream run on the routed netlist, fill and all, needs more
# than the 20 minutes that a gate-level run gets by default on a loaded machine.
patience = 2

[files]
synth = "build/eco_trial/synth/prs_engine.v"
def = "build/eco_trial/final.def"
gds = "build/eco_trial/final.gds"

# METAL-ONLY CHANGE
# The trial's layout is the base layout with spare cells rewired, so every
# cell, its place, the pins and the outline stay as they were. No layer is
# held under layers, since the change may reroute on every metal and via layer.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only change of the signed-off layout, which uses spare cells and moves or adds none"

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
