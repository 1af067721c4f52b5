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

![The routed builder build/bvh_builder (make top-picture): the L-shaped die with lanes 4 and 5 in the north-west arm over the strip, lanes 0 to 3 in a row over the spine, the two 256x256 SRAMs at the east end, and the runs up the channels west of lanes 0, 1 and 2](doc/images/top_routed.png)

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
and global route with build/top_p3's figures exactly.
The top is not signed off. build/bvh_builder (current RTL up to 78ad57a,
planned clock tree, runs across the lane row; scripts of 24f7978 to global
route and of ca8eacd for the ECO) is routed, through its ECO, to GDS with no
router marker, and its full sign-off ends SIGNOFF OPEN: setup -7.8 ps at SS,
hold -32.2 ps at FF, 413 slew pins at SS, 15 clock pins at 61.0 ps at TT,
gate-level simulation failing at power-up, and DRC's M4.S.2 `tool:` row
(runs/top_routed.rst, runs/reports/top_signoff.txt). Crossings, port skew,
LVS, grid, power and IR drop pass on it. The gate-level failure is fixed in the RTL
since (338b95c), and the paths that crossed the lane row twice are moved
into the north-west strip by placement (runs/top_strip.rst); build/top_p3
holds both and reached global route with no overflow, setup +0.6 ps at SS
and hold -7.7 ps at FF. Its first detailed route kept 4 markers at one spot
under lane 2 from its 25th pass to its 51st; routes whose wires the next
ECO round replaces now end after 14 passes, and each round spreads the
cells at its input route's markers (5cd3587). The route of 14 passes ended
with 46 markers, setup -69.8 ps at SS and hold -10.0 ps at FF on its wires.
The first of the ECO's two rounds then routed the whole top again far more
slowly (21,974 markers after five passes against 1,663) and was stopped;
a trial of that round with slew repaired to 320 ps was lost with its
machine before it was read. On the rebuilt lane, build/top_a repeats
build/top_p3 exactly up to its route of 14 passes (46 markers, 2 h 4 min).
The top's global route now keeps 40 ps of setup and 10% of slew in hand
for the routed wires (build/bvh_builder: +39.6 ps at SS, -0.3 ps at FF,
783 cells more, no overflow), and the ECO can be a single round without
clock splits (`TOP_ECO_ROUNDS=1`). build/bvh_builder's detailed route was
started in the period's sixth hour and was still running at landing
(runs/top_rebuild.rst).
Figures in the table name their build and record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, workload of 6,144 primitives in 128-primitive treelets | at least 1.8 primitives a cycle | 1.93 | lane sign-off, bench |
| main clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns | lane +9.9 ps (sign-off, every mode and corner); top -7.8 ps in its sign-off of build/bvh_builder after the ECO (4 endpoints, u_pair45 through the spine; -104.0 ps on the routed wires before it); build/top_p3 +4.8 ps at placement, -62.5 ps at the tree stage, +0.6 ps at global route and -69.8 ps on the wires of its first route | runs/reports/lane_rebuild_signoff.txt, runs/reports/top_signoff.txt, runs/top_routed.rst, runs/top_strip.rst |
| hold at FF, 8 ps uncertainty | no negative slack | lane +10.0 ps (sign-off); top -32.2 ps in build/bvh_builder's sign-off (82 endpoints, scan paths between clock regions; -7.5 ps routed before the ECO); build/top_p3 -7.7 ps at global route and -10.0 ps on the wires of its first route | as above |
| slew | Liberty limits (320 ps), lane inputs 80 ps at SS and 40 ps at FF | lane met, worst 315.7 ps at FF (sign-off); top 413 pins at SS in build/bvh_builder's sign-off (worst 560 ps on a repair net; 1,214 routed before the ECO) | as above |
| clock slew and port skew | 60 ps; 58.8 ps at the ports | lane met: clock pin slew 27.9 ps at TT, port skew 52.5 ps at SS (sign-off); top port skew met in build/bvh_builder's sign-off, 15 register clock pins over 60 ps at TT (worst 61.0 ps; 1,627 before the ECO) | as above |
| lane cells | ceiling 50,000, about 25,000 estimated | 38,929 after synthesis, 43,117 routed | lane sign-off, size |
| top cells | ceiling 30,000, about 15,000 estimated, corrected to about 43,000 after synthesis | 43,354 after synthesis, 68,297 at global route (build/bvh_builder; 14,885 flops, 28,286 logic cells, the rest buffers of repair, hold, scan, clock and the runs) | runs/reports/top_cell_breakdown_grt.txt |
| lane utilisation | 53% | 53.07% placed, 54.2% routed | `make targets` on build/lane_v2; lane final report |
| channels between lanes | at most 12 um | 10.368 um | `make targets` on build/bvh_builder, routed |
| SLVT share | at most 32% of cells on each level | lane 1.7% routed, top 1.3% routed (build/bvh_builder after its ECO) | `make targets`, runs/reports/top_targets.txt |
| static IR drop at the workload's power | 0.4% lane, 2.0% top (3% at 1.25 times peak) | lane VDD 0.338%, VSS 0.362% (sign-off, 29.1 mW, ideal supplies at the lane's M6 pins); top VDD 1.49%, VSS 1.55% in build/bvh_builder's sign-off (218 mW, the bumps of the grid plan as sources), so 1.86% and 1.94% at 1.25 times, and both levels together 1.825% and 1.912% at peak, 2.281% and 2.390% at 1.25 times (make ir-maps, with the notch probe) | runs/reports/lane_rebuild_signoff.txt, runs/reports/top_signoff.txt, runs/reports/ir_maps.txt, runs/reports/ir/ |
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

- the top's sign-off. build/bvh_builder's full sign-off ends SIGNOFF OPEN
  on setup (-7.8 ps, paths through the spine and back to the strip), hold
  (-32.2 ps at FF, registers behind clock gates that the ECO split, clocked
  45 ps later once routed) and slew (413 pins), 15 clock pins at up
  to 61.0 ps, the gate-level runs at power-up, and the M4.S.2 `tool:` row;
  every miss is on signoff/pending. The ECO is now two rounds, each of
  which routes the whole top again (incremental routes stopped six times
  with DRT-1231, the last on a trial of the second round): the second
  repairs on the first one's routed wires without splitting clock gates.
  The two rounds have not yet run on a top (runs/top_routed.rst);
- build/top_p3 (RTL of 338b95c, the strip group, scripts of 3be7bd0):
  global route with no overflow, setup +0.6 ps at SS, hold -7.7 ps at FF,
  73 slew pins, 70,773 cells. Its first detailed route fell from 46,409
  markers to 4 by its 25th pass, kept those 4 (one spot in the spine under
  lane 2, at 75% cell area) to its 51st, and was stopped by the end of that
  period. Routed again for 14 passes (1 h 52 min, 46 markers), it gives
  setup -69.8 ps at SS, hold -10.0 ps at FF and 2,587 pins over 290 ps on
  its wires. The first ECO round (802 slew and 323 hold buffers, 17 split
  gates, 586 cells spread at the markers) routed the whole top again with
  21,974 markers after five passes against 1,663 in the first route, at
  about 30 minutes a pass, and was stopped in its sixth pass, since it
  could not end within the period. Its cause is not yet known; the round's
  one setting new to a top is the slew repair to 290 ps, whose buffers
  stand mostly in the spine. A trial with 320 ps was lost with its machine
  (runs/top_strip.rst);
- the top with margins at global route (build/bvh_builder, scripts of
  fd6934d): +39.6 ps at SS, -0.3 ps at FF, 71,556 cells, no overflow. Its
  detailed route, the single ECO round, GDS and sign-off are to come. Its
  figures on routed wires will show whether the margins cover what the
  wires cost, and so how many cells the ECO still adds. A probe of
  build/top_a's routed wires against its global route found about a
  quarter more capacitance per micron in dense routing (runs 40 ps slower
  each, slew pins at 1.23 times their estimate) and lone clock trunks
  lighter than estimated, so a 10% slew margin and 40 ps of setup are
  likely short for paths that cross the lane row twice; the estimate's
  wire capacitance is the next thing to correct (runs/top_rebuild.rst);
- the runs cross the lane row up its channels on M3 and M5, not over
  lanes 0 and 1 on M7 as planned: the installed global router gives M7 no
  capacity over a lane, whose abstract blocks M1 to M6 (runs/top_crossing.rst);
- DRC at the top: 68 markers of M4.S.2 in build/top_v3 and 100 in
  build/bvh_builder, all inside the kit's fakeram7_256x256 abstract, listed
  as a `tool:` row on signoff/pending with `make macro-spacing` in its
  place; tried again with signoff 1.6d on build/bvh_builder's GDS this
  period, with the same 100 markers;
- the builder's views of the top to be signed off. Written by the current
  script from build/bvh_builder's final wires, they pass `make views-lib`
  at SS, TT and FF within 5 ps of flat timing (runs/lane_views.rst);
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
| `make lane-gds lane-views-final` | the lane to GDS through its ECO, and its hand-off views |
| `make top-gds top-views` | the top to GDS through its ECO, on the lane's final views, and its hand-off views |
| `make TOP_ECO=0 ... top-gds` | the top to GDS with the routed database taken through unchanged, for a first pass that sign-off is to judge |
| `make -o build/Y/5_route.odb ... top-gds` | the later stages of a top folder without rebuilding what its stamps name, for example after a lane view of the same content under another folder |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the scripts below |
| `make LANE_DIR=build/X lane-gds lane-views-final`, `signoff run signoff/bvh_lane.toml -D lane=build/X --out build/signoff/X` | a lane built and judged in a folder of its own, leaving the lane that the top is built on alone |
| `make TOP_OUT=build/Y TOP_LANE_LEF=build/X/bvh_lane.lef TOP_LANE_LIB_SLOW=build/X/bvh_lane_place_slow.lib TOP_LANE_LIB_FAST=build/X/bvh_lane_place_fast.lib TOP_TREE_LANE_LIB_SLOW=build/X/bvh_lane_slow.lib TOP_TREE_LANE_LIB_FAST=build/X/bvh_lane_fast.lib top-grt` | the top built in a folder of its own on the views of the lane in build/X (build/top_v2 was built so on build/lane_v1) |
| `make flat-timing`, `make targets`, `make ir-maps` | flat timing across the hierarchy, SLVT share, utilisation and channels, and the IR maps of both levels with the notch probe (the lanes beside the notch against those under full bump cover), on the sign-off runs |
| `make xcheck`, `make scan-shift-final` | four-state reset simulation in Icarus, and the scan shift through every chain of both final netlists |
| `make power-up`, `make power-up-bad` | the bench's power-up run with random, all-zeros and all-ones power-up state, checking every lane's reset at each clock edge with `rst_n` low, and the old lane reset register, which it must reject |
| `make TOP_STRIP_GROUP=0 ... top-place`, `make TOP_ECO_ROUTE_ALL=0 TOP_ECO2_ROUTE_ALL=0 ... top-eco` | placement without the north-west strip group, and the ECO's two rounds with an incremental route of the touched nets only |
| `make TOP_ECO_ROUNDS=1 ... top-eco`, `make TOP_GRT_SETUP_MARGIN=0 TOP_GRT_SLEW_MARGIN=0 ... top-grt` | the ECO as a single round without clock splits, and the global route without margins for the routed wires (build/top_p3's settings) |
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
`make ci` on a clean clone of commit 801b197 passed all 21 of its steps in
about 25 minutes with two threads for the flow and two jobs for sign-off,
beside build/top_a's detailed route; the commits after it change the top's
global route (flow/top/grt.tcl, which CI does not reach), probe scripts,
documents and records.
