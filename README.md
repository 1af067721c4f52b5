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

![The routed builder build/bvh_builder of 2026-12-24, routed and taken to GDS without an ECO (make top-picture): the L-shaped die with lanes 4 and 5 in the north-west arm over the strip, lanes 0 to 3 in a row over the spine, the two 256x256 SRAMs at the east end, and the runs up the channels west of lanes 0, 1 and 2](doc/images/top_routed.png)

## Targets and results

The lane is signed off. Its rebuild from the committed files
(build/bvh_lane) gives SIGNOFF PASS bvh_lane with every check passed, DRC and
LVS included (runs/reports/lane_rebuild_signoff.txt, runs/lane_third_pass.rst).
That run predates the change of the lanes' reset in the top's RTL (338b95c),
through whose bench the lane is tested, so the top's sign-off finds it
stale (levels). The lane's sign-off run again on the current RTL gives
SIGNOFF PASS bvh_lane, 29 checks passed (runs/reports/lane_signoff_338b95c.txt).
The working period of 2026-12-23 began on a new machine with an empty cache:
the lane rebuilt from the committed files of a6e8f42 gives the same figures
and SIGNOFF PASS bvh_lane again (runs/reports/lane_signoff_rebuild.txt,
runs/top_rebuild.rst), and the top rebuilt on it reaches the tree stage
and global route with build/top_p3's figures exactly. On 2026-12-24 the
lane was rebuilt once more on an empty build/ (the committed files of
b66a6c6), with setup +11.1 ps and hold +10.0 ps in the flow, and its
sign-off with the bench's workload run of three builds back to back gives
SIGNOFF PASS bvh_lane, 29 checks passed, setup +9.9 ps and hold +10.0 ps
(runs/reports/lane_signoff_throughput.txt).
The top is not signed off. build/bvh_builder (current RTL, planned clock
tree, runs across the lane row, north-west strip group; scripts of fd6934d,
with 40 ps of setup and 10% of slew kept at global route) was routed on
2026-12-24 in 1 h 47 min to 10 router markers, with setup -19.1 ps at SS and
hold -14.9 ps at FF on its wires, against -70.0 ps for the same top
without the margins (build/top_a). Its single-round ECO (992 cells) then
routed the whole top again at the first route's pace per pass but with half
as many markers again after two passes, and was stopped. Taken to GDS
without an ECO, its full sign-off (runs/reports/top_signoff_noeco.txt,
runs/top_rebuild.rst) passes function and logic in full, the gate-level
runs included, and placement, macros, grid, parasitics, corners, power,
sdc, exceptions and constrained; it misses on setup (-19.1 ps at SS), hold
(-20.1 ps at FF), slew (442 pins at SS), register clock slew (1,712 pins
over 60 ps at TT), port skew at one register, one short (a route
marker), recovery from `rst_n` to the lane reset registers of lanes 4 and
5 (-180.8 ps: the flow's SDC does not bound that path as sign-off's does),
and DRC's M4.S.2 `tool:` row, tried again on this GDS. Every miss is on
signoff/pending with its cause. The routing, levels, goals and record
checks had not reported when the period landed, so the run's verdict is
not recorded. That build was lost with its machine. On the evening of
2026-12-24 the top was rebuilt on an empty build/ with the flow's SDC
bounding `rst_n` to the asynchronous pins as sign-off does and clock-gate
groups of 24 (8567d53): the recovery path to the lane reset registers has
+9.2 ps at the tree stage, and the global route gives +13.2 ps of setup at
SS, -11.9 ps of hold at FF (a removal check that sign-off does not make),
69 slew pins, 71,711 cells and no overflow. Its detailed route was still running when the
period landed: 70 router markers after 15 passes in 2 h 10 min at twelve
threads, where the earlier build had 10 after 14 passes in 1 h 47 min.
Figures in the table name their build and record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, builds of 6,144 primitives in 128-primitive treelets offered back to back | at least 1.8 primitives a cycle, sustained | 1.689 over three builds, a miss (each build's input phase alone 1.930; its tail from `in_last` to `out_last`, 453 to 455 cycles, takes no input) | the bench's workload run, `make throughput`, sign-off goal `bench_prims_per_cycle` |
| main clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns | lane +9.9 ps (sign-off, every mode and corner); top -19.1 ps in the sign-off of build/bvh_builder routed without an ECO (15 endpoints; +39.6 ps at its global route with a 40 ps margin); build/top_a without margins -70.0 ps on its routed wires | runs/reports/lane_rebuild_signoff.txt, runs/reports/top_signoff_noeco.txt, runs/top_rebuild.rst |
| hold at FF, 8 ps uncertainty | no negative slack | lane +10.0 ps (sign-off); top -20.1 ps at FF in the sign-off of build/bvh_builder without an ECO (107 endpoints, scan inputs among the worst); recovery from `rst_n` to two lane reset registers -180.8 ps at SS | as above |
| slew | Liberty limits (320 ps), lane inputs 80 ps at SS and 40 ps at FF | lane met, worst 315.7 ps at FF (sign-off); top 442 pins at SS, 105 at TT, 224 at FF in the sign-off of build/bvh_builder without an ECO (worst 459 ps, scan enables of clock-gate copies) | as above |
| clock slew and port skew | 60 ps; 58.8 ps at the ports | lane met: clock pin slew 27.9 ps at TT, port skew 52.5 ps at SS (sign-off); top 1,712 register clock pins over 60 ps at TT (worst 89.1 ps) and port skew 61.8 ps at one of 2,226 port registers, in the sign-off of build/bvh_builder without an ECO | as above |
| lane cells | ceiling 50,000, about 25,000 estimated | 38,929 after synthesis, 43,117 routed | lane sign-off, size |
| top cells | ceiling 30,000, about 15,000 estimated, corrected to about 43,000 after synthesis | 43,384 after synthesis, 71,556 routed (build/bvh_builder: 14,885 flops, 28,310 logic cells, 5,139 hold buffers, 1,894 hold buffers on scan paths, 15,540 repair buffers, 1,232 scan-only buffers, 3,314 run cells, the rest clock) | `make cell-breakdown` on build/bvh_builder/5_route.odb, runs/top_rebuild.rst |
| lane utilisation | 53% | 53.07% placed, 54.2% routed | `make targets` on build/lane_v2; lane final report |
| channels between lanes | at most 12 um | 10.368 um | `make targets` on build/bvh_builder, routed |
| SLVT share | at most 32% of cells on each level | lane 1.7% routed, top 1.3% routed (the earlier build/bvh_builder of scripts 24f7978 after its ECO; not measured on the build of 2026-12-24) | `make targets`, runs/reports/top_targets.txt |
| static IR drop at the workload's power | 0.4% lane, 2.0% top (3% at 1.25 times peak) | lane VDD 0.338%, VSS 0.362% (sign-off, 29.1 mW, ideal supplies at the lane's M6 pins); top VDD 1.49%, VSS 1.55% in the earlier build/bvh_builder's sign-off (scripts of 24f7978; the build of 2026-12-24 passes sign-off's IR check, its maps not yet made) (218 mW, the bumps of the grid plan as sources), so 1.86% and 1.94% at 1.25 times, and both levels together 1.825% and 1.912% at peak, 2.281% and 2.390% at 1.25 times (make ir-maps, with the notch probe) | runs/reports/lane_rebuild_signoff.txt, runs/reports/top_signoff.txt, runs/reports/ir_maps.txt, runs/reports/ir/ |
| RTL line and branch coverage | 90% | lane 99.5% and 99.3%, top 99.4% and 99.1% | sign-off and CI, coverage |
| mutants caught | 85% of all, 70% of control | lane 30 of 30 and 19 of 20 | lane sign-off, mutants |

## What is closed and what is open

Closed:

- specification, interface, design review tables (the plan's review, the
  first routed top's review C1 to C12, and the review of the RTL changes
  after freeze) and integration notes (doc/);
- the reference model and its generated cases, checked against the
  generator in CI;
- the full RTL of both levels, frozen at commit 579fa15, with the changes
  after freeze of commits fd7a4d0 and 78ad57a (output port, merge centre,
  lanes' reset), each asked for by a run and reviewed;
- the testbench with twelve runs at each level and two more at the top
  (``ready_patterns``, ``reset_sweep``), with coverage and mutants in CI;
- the lane from synthesis to GDS and hand-off views, signed off
  (SIGNOFF PASS bvh_lane) on its third build and again on this period's
  rebuild; its Liberty views give each output its earliest and latest
  clock-to-output arcs and agree with flat timing of its netlist within
  5 ps at SS, TT and FF (`make views-lane-lib`, runs/lane_views.rst);
- the four-state reset check in Icarus, and the scan shift simulation
  through every chain of the routed lane and of build/top_v3;
- the planned top clock tree (runs/top_clock_plan.rst) and the runs across
  the lane row (runs/top_crossing.rst), both through global route on the
  current RTL.

Open:

- the top's sign-off. build/bvh_builder, routed and signed off without an
  ECO on 2026-12-24, misses on setup (-19.1 ps at SS), hold (-20.1 ps at
  FF), slew (442 pins at SS), register clock slew (1,712 pins over 60 ps
  at TT), port skew at one register, one route short, recovery from
  `rst_n` to two lane reset registers (-180.8 ps) and the M4.S.2 `tool:`
  row (runs/reports/top_signoff_noeco.txt); each is on signoff/pending.
  The flow's SDC now bounds `rst_n` to the asynchronous pins, and the
  tree's clock-gate groups are of 24 registers (8567d53); the rebuild that
  carries both is not yet signed off. Next: the ECO routes only the nets
  that it touches (`TOP_ECO_ROUTE_ALL=0`, with its DRT-1231 retries), since
  its whole route on the earlier build left 20,550 markers after two passes
  against the first route's 13,808 and could not end within a period
  (runs/top_rebuild.rst);
- the estimate at global route. Routed wires carry 4 to 32% more
  capacitance per micron than the global route's estimate, by layer, the
  same on build/top_a and on build/bvh_builder. Scaling the estimate by
  those factors (`TOP_GRT_WIRE_CAP`, default off) recovers 26 of the
  61 ps that the worst 30 routed endpoints lose, and makes the median
  endpoint 13 ps pessimistic; the rest is in the clock and in weak drivers
  on long spine nets. The stage's own figures are taken with SS and FF
  loaded, so its output-port budgets reference another register than a
  session of one corner, as sign-off's, does (+39.6 ps reported, +5.8 ps
  at SS alone). build/top_b (clock-gate groups of 24, the layer factors,
  40 ps of setup) reached global route at -28.8 ps on the scaled estimate,
  72,864 cells; not routed (runs/top_rebuild.rst);
- the runs cross the lane row up its channels on M3 and M5, not over
  lanes 0 and 1 on M7 as planned: the installed global router gives M7 no
  capacity over a lane, whose abstract blocks M1 to M6 (runs/top_crossing.rst);
- DRC at the top: 68 markers of M4.S.2 in build/top_v3, 100 in the earlier
  build/bvh_builder and 68 in the current one, all inside the kit's
  fakeram7_256x256 abstract, listed as a `tool:` row on signoff/pending
  with `make macro-spacing` in its place; tried again with signoff 1.6d on
  each new GDS, the last on 2026-12-24;
- the builder's views of the top to be signed off. Written by the current
  script from build/bvh_builder's final wires, they pass `make views-lib`
  at SS, TT and FF within 5 ps of flat timing (runs/lane_views.rst);
- throughput: 1.689 primitives a cycle over builds offered back to back,
  against 1.8 (the bench's workload run, `make throughput`). Builds never
  overlap, so each build's tail from `in_last` to `out_last` (about 290
  cycles for the lanes' last climbs and 165 for the upper tree) takes no
  input, and 1.8 needs a tail below about 230 cycles. Two climbers give
  1.377 and four 1.717 (Specification, Throughput). Meeting the target
  needs the next build's intake to overlap the tail of the one before, a
  change of the architecture that gets the plan's review, and a new layout;
  the miss is on signoff/pending;
- the lane's cell count, 56% over the plan's estimate after synthesis and
  72% routed, and the top's, about three times its first estimate; both
  are under the sign-off size bar;
- mutants that no port-level test can catch: the lane-4 preference of the
  north-west merge pair, the reset value of a lane's rotating bank priority,
  the ring-side settings register that reloads while the ring is active,
  and a climber's one-leaf root step in climbers 1 and 2.

## Use

The project needs the machine's installed tools: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module,
ORFS's ASAP7 platform (at `$FLOW_HOME`) and the `signoff` command, which is
the project's sign-off; only SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks that CI runs |
| `make lane-place`, `make top-place` | the flow of each level through placement |
| `make lane-early`, `make top-early` | sign-off's early constraint check on each placed level; the top's reads the placed lane's views, so the lane boundaries are judged (runs/ci_checks.rst) |
| `make lane-gds lane-views-final` | the lane to GDS through its ECO, and its hand-off views |
| `make top-gds top-views` | the top to GDS through its ECO, on the lane's final views, and its hand-off views |
| `make TOP_ECO=0 ... top-gds` | the top to GDS with the routed database taken through unchanged, for a first pass that sign-off is to judge |
| `make -o build/Y/5_route.odb ... top-gds` | the later stages of a top folder without rebuilding what its stamps name, for example after a lane view of the same content under another folder |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the scripts below |
| `make LANE_DIR=build/X lane-gds lane-views-final`, `signoff run signoff/bvh_lane.toml -D lane=build/X --out build/signoff/X` | a lane built and judged in a folder of its own, leaving the lane that the top is built on alone |
| `make TOP_OUT=build/Y TOP_LANE_LEF=build/X/bvh_lane.lef TOP_LANE_LIB_SLOW=build/X/bvh_lane_place_slow.lib TOP_LANE_LIB_FAST=build/X/bvh_lane_place_fast.lib TOP_TREE_LANE_LIB_SLOW=build/X/bvh_lane_slow.lib TOP_TREE_LANE_LIB_FAST=build/X/bvh_lane_fast.lib top-grt` | the top built in a folder of its own on the views of the lane in build/X (build/top_v2 was built so on build/lane_v1) |
| `make flat-timing`, `make targets`, `make ir-maps` | flat timing across the hierarchy, SLVT share, utilisation and channels, and the IR maps of both levels with the notch probe (the lanes beside the notch against those under full bump cover), on the sign-off runs |
| `make xcheck`, `make scan-shift-final` | four-state reset simulation in Icarus, and the scan shift through every chain of both final netlists |
| `make throughput` | the bench's workload run with the target of 1.8 primitives a cycle checked; it fails today, and CI lists it as a miss while signoff/pending has its row |
| `make power-up`, `make power-up-bad` | the bench's power-up run with random, all-zeros and all-ones power-up state, checking every lane's reset at each clock edge with `rst_n` low, and the old lane reset register, which it must reject |
| `make TOP_STRIP_GROUP=0 ... top-place`, `make TOP_ECO_ROUTE_ALL=0 TOP_ECO2_ROUTE_ALL=0 ... top-eco` | placement without the north-west strip group, and the ECO's two rounds with an incremental route of the touched nets only |
| `make TOP_ECO_ROUNDS=1 ... top-eco`, `make TOP_ECO_ROUNDS=1 TOP_ECO_ROUTE_ALL=0 ... top-eco`, `make TOP_GRT_SETUP_MARGIN=0 TOP_GRT_SLEW_MARGIN=0 ... top-grt` | the ECO as a single round without clock splits, routing the whole top again or only the nets that it touches, and the global route without margins for the routed wires (build/top_p3's settings) |
| `make TOP_GRT_WIRE_CAP="M2 1.04 M3 1.08 M4 1.14 M5 1.10 M6 1.32 M7 1.11" ... top-grt`, `make TOP_CTS_GATE_GROUP=24 ... top-cts` | the global route timed with each layer's wire capacitance scaled as the routed top extracts it, and clock-gate copies and leaf buffers of at most 24 registers (build/top_b) |
| `make views-lef`, `make views-lib`, `make views-gds`, `make views-lane-lib` | the builder's and the lane's views read as a user reads them, against the routed builds |
| `make cell-breakdown`, `make drc-map` | the top's cells by class, and a detailed-route pass's markers by rule and layer over the macros |
| `make handoff` | the hand-off views of both levels gathered in build/handoff, each checked to be of its kind, with a manifest of sizes, sha256 and commit |
| `make flat-timing-bad`, `make targets-bad`, `make ir-maps-bad`, `make xcheck-bad`, `make scan-shift-bad`, `make views-lane-lib-bad`, `make drc-map-bad`, `make cell-breakdown-bad`, `make handoff-bad` | each script on a bad input, which it must reject |
| `python3 model/make_cases.py --check` | the generated cases match their generator |

Results go to `build/`, which is not kept in the repository. On this
period's machine (15 cores, 48 GB) the lane took 117 minutes from
synthesis to its final views at eight threads (build/bvh_lane, rebuilt on
2026-12-23), most of it in detailed routing (34 minutes, 20 GB) and two
ECO rounds (20 and 23 minutes, one retry after DRT-1231 included), and its
sign-off 29 minutes with four jobs. The top's placement takes about 6
minutes, its tree stage 6 and its global route with repair 31 to 43
minutes; with a slew margin there, well over an hour, since every repeater
on global-route parasitics routes its nets again. Its detailed
route took 99 minutes for 13 passes on 12 threads (17.7 GB) on
build/bvh_builder, over four hours to its 51st pass on build/top_p3 and
1 h 52 min for 14 passes (18.5 GB) there when routed again, and one ECO round,
which routes the whole top again, 101 minutes with 24.2 GB (the ECO is now
two such rounds); fill, the final
database and the GDS took 20 minutes more, and its full sign-off 2 hours 36
minutes with eight jobs beside other runs. build/top_v3's full sign-off took
72 minutes with ten jobs on an older machine, with about 20 GB in its own process, so it needs the
machine nearly to itself. Two sessions of about 20 GB each exceed the
machine: a lane ECO beside another large session was killed for memory.
On 2026-12-24 build/bvh_builder's detailed route took 1 h 47 min for 14
passes on 12 threads (18.7 GB), its ECO's whole route 24 minutes a pass
(25.0 GB), fill, final timing and GDS without an ECO 12 minutes, and its
full sign-off about 2 hours with ten jobs (about 31 GB at its peak).
`make ci` on a clean clone of commit c962490 passed all 21 of its steps
beside the top's sign-off (three threads, three jobs, about 30 minutes).
Earlier, on a clean clone of commit 801b197, it passed all 21 of its steps in
about 25 minutes with two threads for the flow and two jobs for sign-off,
beside build/top_a's detailed route. On the evening of 2026-12-24 the lane
took 2 h 3 min from synthesis to its final views at eight threads (detailed
route 34 minutes and 20 GB, ECO rounds 22 and 25 minutes with one DRT-1231
retry) and its sign-off 26 minutes with four jobs; the top's tree stage
took 7 minutes and its global route 55 minutes at twelve threads. `make ci`
on a clean clone of commit 3fa9ef5 passed all 22 of its steps, the
throughput check as a listed miss, in about 20 minutes beside the top's
global route.
