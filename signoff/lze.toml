include = "signoff/lze.limits.toml"
name = "lze-$variant"
design = "designs/lze_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/lze.v"
def = "build/$variant/final/lze.def"
gds = "build/$variant/final/lze.gds"

# Both revisions share one outline and pin map: each finished layout is held to the base's. For the base
# this compares the layout with itself.
[frozen]
start = "build/base/final/lze.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop is built in the base's outline and pin map"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pad resets, each entering two flops of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control*"]
reason = "CONTROL bits to the core, sampled there at chunk boundaries"

[[crossing]]
scheme = "synchroniser"
from = ["open*"]
reason = "CORE_READY, the core's end of reset and hold-off, to the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot.request*", "u_ring.u_snapshot.acknowledge*"]
reason = "request and acknowledge of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.held*"]
reason = "held status word, loaded only while request and acknowledge are both low and taken by the ring side while its synchronized request is high"

# Own checks that must fail on a bad input
[[fault]]
patch = "tests/faults/credit_reset_lost.patch"
command = "make xcheck"
says = "XCHECK FAIL"
