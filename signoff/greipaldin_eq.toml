# Sign-off configuration of the flat block; the limits come from the specification
include = "signoff/greipaldin_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
