# Sign-off configuration of the flat block at 1,500 MHz; the limits come from the specification
# The feed points of the assumed bump array for the drop check are generated
# from the grid (scripts/power_sources.py) into their own file, and what both
# speed grades share stands in signoff/greipaldin_eq_common.toml.
include = ["signoff/greipaldin_eq_1500.limits.toml", "signoff/power_sources.toml", "signoff/greipaldin_eq_common.toml"]
design = "design_1500.json"

[files]
synth = "build/grade1500/flow/1_synth.v"
def = "build/grade1500/flow/6_final.def"
gds = "build/grade1500/flow/6_final.gds"

# GRADE picks the grade's core_clk period in the functional constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
