# Sign-off configuration of the flat block; the limits come from the specification
include = "signoff/greipaldin_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Port budgets in scan shift, our own: the tester drives and strobes every
# pin a quarter of the scan clock's period from its edge, functional pins
# included, since they toggle freely while shifting. An output may change
# from the strobe on, a quarter period before the next edge; half of that
# is taken as its hold budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "decision_*"
modes = ["shift"]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "readout_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Our own macro models: the kit's RAM model ORs writes into the old word and
# its register-file model has other ports than the LEF
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
