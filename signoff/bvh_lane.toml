include = "signoff/bvh_lane.limits.toml"
design = "designs/bvh_lane.json"

# about 40,000 cells and eight macros: every tool gets three times its usual time
patience = 3

# the lane's build folder; another build of it is judged with -D lane=FOLDER
[vars]
lane = "build/bvh_lane"

[files]
synth = "$lane/1_synth.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvh_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_lane.shift.sdc"]

# half the period on each side of the lane boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is held low in functional mode"

# node records carry local links: leaf flag in bit 31 and an 8-bit index, bits 30:8 of both links are zero
[[allow]]
what = "constant_output"
names = ["nd_data[200]", "nd_data[201]", "nd_data[202]", "nd_data[203]", "nd_data[204]", "nd_data[205]", "nd_data[206]", "nd_data[207]", "nd_data[208]", "nd_data[209]", "nd_data[210]", "nd_data[211]", "nd_data[212]", "nd_data[213]", "nd_data[214]", "nd_data[215]", "nd_data[216]", "nd_data[217]", "nd_data[218]", "nd_data[219]", "nd_data[220]", "nd_data[221]", "nd_data[222]",
         "nd_data[232]", "nd_data[233]", "nd_data[234]", "nd_data[235]", "nd_data[236]", "nd_data[237]", "nd_data[238]", "nd_data[239]", "nd_data[240]", "nd_data[241]", "nd_data[242]", "nd_data[243]", "nd_data[244]", "nd_data[245]", "nd_data[246]", "nd_data[247]", "nd_data[248]", "nd_data[249]", "nd_data[250]", "nd_data[251]", "nd_data[252]", "nd_data[253]", "nd_data[254]"]
reason = "bits 30:8 of the left and right links of a lane record are zero by the interface contract; the top rebases them"

[[allow]]
what = "unread_input"
names = ["ld_keep[0]"]
reason = "every load beat holds at least its first record (ld_keep is 01 or 11), so the lane reads ld_keep[1] only"
