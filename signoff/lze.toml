include = "signoff/lze.limits.toml"
name = "lze-$variant"
design = "designs/lze_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/lze.v"
def = "build/$variant/final/lze.def"
gds = "build/$variant/final/lze.gds"

[[mode]]
name = "func"
sdc = ["constraints/lze_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lze_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
