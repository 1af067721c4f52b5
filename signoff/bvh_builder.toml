include = ["signoff/bvh_builder.limits.toml", "signoff/bvh_builder.bumps.toml"]
design = "designs/bvh_builder.json"

# about 62,000 cells of its own, six lanes and two SRAMs, read flat by the layout decks
patience = 10

# the build folders of the top and of the lane whose views it was built on; the early check before the
# lane is routed takes the placed lane's views with -D lane_views=bvh_lane_place
[vars]
top = "build/bvh_builder"
lane = "build/bvh_lane"
lane_views = "bvh_lane"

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
lib = { slow = "$lane/${lane_views}_slow.lib", typical = "$lane/${lane_views}_typical.lib", fast = "$lane/${lane_views}_fast.lib" }

# the design file already holds twelve runs, the most a bench may have, so
# later runs of the same bench are listed here. Coverage and mutants run
# them, but the bench and gatesim checks do not
[[extra_bench]]
top = "bvh_builder_tb"
files = ["tb/bvh_builder_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ready_patterns"]

# short main resets swept across a build and into the cycles around its last
# beat, each followed by the build offered again
[[extra_bench]]
top = "bvh_builder_tb"
files = ["tb/bvh_builder_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_sweep"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# the specification counts 3.0 mW for each 256x256 at the workload, where its Liberty gives 2.42 mW
macro_mw.fakeram7_256x256 = 0.58

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the lanes' scan inputs as well; scan_en and test_mode are held low in functional mode, where a lane's scan inputs reach nothing, since its scan_en is the top's"

[[allow]]
what = "constant_output"
names = ["out_index[17]", "out_index[18]", "out_index[19]", "out_index[20]", "out_index[21]", "out_index[22]", "out_index[23]", "out_index[24]", "out_index[25]", "out_index[26]", "out_index[27]", "out_index[28]", "out_index[29]", "out_index[30]", "out_index[31]", "out_index[49]", "out_index[50]", "out_index[51]", "out_index[52]", "out_index[53]", "out_index[54]", "out_index[55]", "out_index[56]", "out_index[57]", "out_index[58]", "out_index[59]", "out_index[60]", "out_index[61]", "out_index[62]", "out_index[63]"]
reason = "each 32-bit index field of the node stream carries a node number of the 16-bit bank-set base plus an 8-bit local index, at most 17 bits; the record format keeps the upper bits zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pins and pass a synchroniser in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.settings_request*", "u_config.settings_ack*", "u_config.ring_active*", "u_config.status_request*", "u_config.status_ack*"]
reason = "request, acknowledge and ring-active levels of the settings and status handshake, each through a bvh_sync of two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.settings_held_*", "u_config.status_held*"]
reason = "settings words are held in the ring domain while the request is open and taken in the main domain when the synchronised acknowledge arrives; the status word is held in the main domain while the acknowledge is high and copied in the ring domain on the synchronised acknowledge"
