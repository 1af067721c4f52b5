# Saaremaa BVH builder

The Saaremaa builder turns a stream of primitives sorted by 30-bit Morton key
into the bounding-volume hierarchy that a GPU's ray-tracing units traverse.
It takes two 256-bit primitive records a cycle, cuts the stream into chunks
of at most 256 primitives that share their top eight key bits, builds each
chunk into a treelet in one of six lanes by the bottom-up LBVH climb, joins
the treelet roots into one tree, and returns two 256-bit node records a
cycle. It is implemented in ASAP7 at 850 MHz as two levels: `bvh_lane`, a
hardened partition with eight 64x256 SRAMs placed six times, and
`bvh_builder`, the L-shaped top with two 256x256 SRAMs. The design is
described in doc/ (specification, interface, design review, integration
notes).

![The lane after placement: leaf banks at the west edge, node banks at the east edge, climbers, crossbar and node state between them, ports along the south edge](doc/images/lane_placed.png)

## Targets and results

The lane is signed off: its third build (build/lane_v2, scripts of commit
498498e) gives SIGNOFF PASS bvh_lane, with every check passed, DRC and LVS
included (runs/lane_third_pass.rst). The top is not signed off. It was
built again on the second lane's views with the landed tree (build/top_v3,
scripts of commit 5c3c8e5; the third lane's abstract is the same file, and
its clock arrives within 5 ps of the second's): global route ends with no
overflow at -135.3 ps setup and -27.2 ps hold, detailed route ends with no
marker after 14 passes (5 hours), and the routed database, taken through
the final stage without its ECO on the third lane's views, misses setup by
219.7 ps and hold by 55.9 ps, with 1,778 slew misses; its GDS was written
with the third lane's layout (runs/top_route.rst). The top's full sign-off
on that GDS was started at the end of the session and is not recorded.
Figures come from the runs named in the last column, whose records are in
runs/; the lane's come from its third build and its sign-off, the top's
from build/top_v3.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, workload of 6,144 primitives in 128-primitive treelets | at least 1.8 primitives a cycle | 1.93 | lane sign-off, bench |
| main clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns | lane +9.9 ps (sign-off, every mode and corner); top -219.7 ps on the routed database without ECO, -135.3 ps at global route (build/top_v3), lane inputs behind long nets over the lane rows | runs/lane_third_pass.rst, runs/top_route.rst |
| hold at FF, 8 ps uncertainty | no negative slack | lane +10.0 ps (sign-off); top -55.9 ps on the routed database without ECO (build/top_v3) | runs/lane_third_pass.rst, runs/top_route.rst |
| slew | Liberty limits (320 ps) | lane met, worst 315.7 ps at FF (sign-off); top 1,778 pins on the routed database without ECO, 361 at global route (build/top_v3) | runs/lane_third_pass.rst, runs/top_route.rst |
| clock slew and port skew | 60 ps; 58.8 ps at the lane's ports | lane met: clock pin slew 27.9 ps at TT, port skew 52.5 ps at SS (sign-off) | runs/lane_third_pass.rst |
| lane cells | ceiling 50,000, about 25,000 estimated | 38,929 after synthesis, 43,117 routed (third build) | lane sign-off, size; runs/lane_third_pass.rst |
| top cells | ceiling 30,000, about 15,000 estimated | 39,348 after synthesis (39,193 without buffers and ties, 45,000 allowed by the size check), 66,719 after the tree and 70,633 at global route (build/top_v3) | top sign-off, size; runs/top_route.rst |
| lane utilisation | 53% | 53.07% placed, 54.2% routed (third build) | `make targets` on build/lane_v2; lane final report |
| channels between lanes | at most 12 um | 10.368 um | `make targets` on build/top_v3 at global route |
| SLVT share | at most 32% of cells on each level | lane 1.7% routed (third build), top 2.7% at global route (build/top_v3) | `make targets` on build/lane_v2/6_final.odb and build/top_v3/5_1_grt.odb |
| static IR drop at the workload's power | 0.4% lane, 2.0% top (3% at 1.25 times peak) | lane VDD 0.338%, VSS 0.362% (sign-off, 29.1 mW, ideal supplies at the lane's M6 pins); top not yet analysed on its routed grid | runs/lane_third_pass.rst |
| RTL line and branch coverage | 90% | 99.5% lines, 99.4% branches | lane sign-off, coverage |
| mutants caught | 85% of all, 70% of control | lane 30 of 30 and 19 of 20 at sign-off | lane sign-off, mutants |

## What is closed and what is open

Closed:

- specification, interface, design review table and integration notes
  (doc/);
- the reference model and its 20 generated cases, checked against the
  generator in CI;
- the full RTL of both levels, with three climbers per lane. RTL freeze is
  declared at commit 579fa15: a later RTL change needs a report, review row
  or failing test that asks for it;
- the testbench with twelve runs at each level, with coverage in CI;
- the lane from synthesis to GDS and hand-off views (LEF, Liberty at SS, TT
  and FF, netlist, SPEF, SDC), three times, with no router marker; its
  third build (498498e, build/lane_v2) is signed off: SIGNOFF PASS
  bvh_lane, every check passed (runs/lane_third_pass.rst,
  runs/reports/lane_third_signoff.txt);
- the four-state reset check in Icarus, and the scan shift simulation
  through the four chains of every routed lane's final netlist (build/lane_v2
  included: 932 or 933 flops a chain, PASS);
- the top's floorplan, bump map, grid, placement, clock tree and a
  global route with no overflow.

Open:

- the top's ECO, hand-off views and full sign-off. The top built again
  with the landed tree (5c3c8e5, build/top_v3) routes globally with no
  overflow (-135.3 ps setup, -27.2 ps hold, 361 slew misses), and its
  detailed route ends with no marker after 14 passes (49,743 after the
  first, 15 after the twelfth and thirteenth; 5 hours on eight threads).
  Without an ECO its routed database misses setup by 219.7 ps, hold by
  55.9 ps and the slew limit at 1,778 pins; its GDS exists, and its
  sign-off was started but not recorded (runs/top_route.rst; layout
  picture doc/images/top_routed.png). Its first checks failed structure
  (30 constant outputs, `out_index[17]` and up, not listed under
  [[allow]]), equiv (24 lane `scan_in` inputs that scan stitching
  changed after synthesis) and crossings (76 crossings between clk and
  ring_clk registers that the [[crossing]] entries' name patterns do not
  reach, since the top's synthesised netlist already names its registers
  by number, for example `_60197_`), and rtl (4,147 of 7,401 registers'
  next states and `out_valid` differ from the RTL, with 6,385 RTL
  registers left without a partner, which points at the same numbered
  names); none of these is in signoff/pending yet. The worst
  paths end at lane inputs behind nets that cross the lane rows: a probe
  found two such nets routed 166 and 207 um up a channel and the west
  margin on M3 rather than over the lane on M7. Both were on M4 to M7
  after the first route and after repair_design, and on M3 right after
  repair_timing, which routes again the nets that it edits; a trial that
  marked repair's new nets changed nothing;
- a candidate RTL change after freeze, with its report: the skid's main
  clock-gate enable takes `out_ready` from the merge pair's and merge
  centre's arbitration without a register (-184 ps and -177 ps at the
  skid copies before repair at global route, in trial runs of the top's
  back end);
- the own scripts at the top: flat timing and the IR maps read the top's
  sign-off run, which was not finished, and the scan shift through the
  top's chains was not run on its final netlist; SLVT share, utilisation and
  channels were measured on the third lane's final database and the top's
  global route (`make targets`, all met);
- the lane's cell count, 56% over the plan's estimate after synthesis and
  72% routed (third build), and the top's, 4.7 times its estimate at global
  route; synthesis of both is under the sign-off size bar;
- four mutants that no port-level test can catch: the lane-4 preference of
  the north-west merge pair (the order of chunk nodes is free and neither
  lane can starve), the reset value of a lane's rotating bank priority, the
  ring-side settings register that reloads while the ring is active (the
  main side has always taken its copy before the next ring edge), and a
  climber's one-leaf root step in climbers 1 and 2 (a lane takes a new
  chunk only when every climber is idle, so climber 0 always takes a chunk's
  first leaf).

## Use

The project needs the machine's installed tools: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module,
ORFS's ASAP7 platform (at `$FLOW_HOME`) and the `signoff` command, which is
the project's sign-off; only SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks that CI runs |
| `make lane-place`, `make top-place` | the flow of each level through placement |
| `make lane-gds lane-views-final` | the lane to GDS through its ECO, and its hand-off views |
| `make top-gds top-views` | the top to GDS through its ECO, on the lane's final views, and its hand-off views |
| `make TOP_ECO=0 ... top-gds` | the top to GDS with the routed database taken through unchanged, for a first pass that sign-off is to judge |
| `make -o build/Y/5_route.odb ... top-gds` | the later stages of a top folder without rebuilding what its stamps name, for example after a lane view of the same content under another folder |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the scripts below |
| `make LANE_DIR=build/X lane-gds lane-views-final`, `signoff run signoff/bvh_lane.toml -D lane=build/X --out build/signoff/X` | a lane built and judged in a folder of its own, leaving the lane that the top is built on alone |
| `make TOP_OUT=build/Y TOP_LANE_LEF=build/X/bvh_lane.lef TOP_LANE_LIB_SLOW=build/X/bvh_lane_place_slow.lib TOP_LANE_LIB_FAST=build/X/bvh_lane_place_fast.lib TOP_TREE_LANE_LIB_SLOW=build/X/bvh_lane_slow.lib TOP_TREE_LANE_LIB_FAST=build/X/bvh_lane_fast.lib top-grt` | the top built in a folder of its own on the views of the lane in build/X (build/top_v2 was built so on build/lane_v1) |
| `make flat-timing`, `make targets`, `make ir-maps` | flat timing across the hierarchy, SLVT share, utilisation and channels, and the IR maps of both levels, on the sign-off runs |
| `make xcheck`, `make scan-shift-final` | four-state reset simulation in Icarus, and the scan shift through every chain of both final netlists |
| `make flat-timing-bad`, `make targets-bad`, `make ir-maps-bad`, `make xcheck-bad`, `make scan-shift-bad` | each script on a bad input, which it must reject |
| `python3 model/make_cases.py --check` | the generated cases match their generator |

Results go to `build/`, which is not kept in the repository. `make ci` on a
clean clone of commit 8b3d069 passed all 17 of its steps in 13 minutes with
three threads for the flow and three jobs for sign-off, beside other runs;
the commits after it change README, runs/ and doc/images only. The top's placement
takes about 2 minutes, its tree stage 12 minutes and its global route with
repair 57 to 76 minutes on eight threads; its detailed route took 4 h 40 min
for 13 passes on eight threads (about 18 GB) on build/top_v3, the first
three 35 to 62 minutes each. A full run of the lane to GDS takes about two
and a half hours on five to eight threads, most of it in detailed routing
(62 minutes, 19 GB) and the two ECO rounds (44 and 28 minutes at six
threads, the first run twice on DRT-1231); the lane's sign-off takes 11
minutes with six jobs.
