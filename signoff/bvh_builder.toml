include = ["signoff/bvh_builder.limits.toml", "signoff/bvh_builder.bumps.toml"]
design = "designs/bvh_builder.json"

# about 62,000 cells of its own, six lanes and two SRAMs, read flat by the layout decks
patience = 10

# the build folders of the top and of the lane whose views it was built on
[vars]
top = "build/bvh_builder"
lane = "build/bvh_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvh_builder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_builder.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "bvh_lane"
lef = "$lane/bvh_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/bvh_lane_slow.lib", typical = "$lane/bvh_lane_typical.lib", fast = "$lane/bvh_lane_fast.lib" }

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en and test_mode are held low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pins and pass a synchroniser in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.*request*", "u_config.*acknowledge*"]
reason = "request and acknowledge of the settings and status handshake, each through bvh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.*"]
reason = "settings and status words are held while a request is open and captured when the synchronised request or acknowledge arrives"
