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

# Scan ports in functional mode take the west streams' budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to their scan twins after the floorplan and stitched into chains after global placement"
