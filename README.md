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
included (runs/lane_third_pass.rst). The top is not signed off. Its first
full sign-off judged build/top_v3 (scripts of commit 5c3c8e5, built on the
second lane's views, whose abstract is the third lane's file: no overflow at
global route, no marker after 14 passes of detailed route, final stage
without ECO, GDS with the third lane's layout; runs/top_route.rst), with the
configuration, SDC and pending list of commit f67d92d, and ended
SIGNOFF OPEN: 23 checks passed and six are open. Its misses are
on signoff/pending with their figures and causes: setup -218.8 ps at SS and
hold -55.9 ps at FF, 1,714 pins over the slew limit, port skew and clock
slew, crossings under numbered register names, M4 spacing inside the kit's
fakeram7_256x256 abstract, and an IR check that could not run because the
grid of build/top_v3 lies 2.325 um off the bump plan
(runs/top_first_signoff.rst). The numbered names and the grid's offset are
fixed for the next build, build/top_v5, which has reached global route
(runs/top_first_signoff.rst). Figures come from the runs named in the last
column, whose records are in runs/; the lane's come from its third build and
its sign-off, the top's from build/top_v3 and its sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, workload of 6,144 primitives in 128-primitive treelets | at least 1.8 primitives a cycle | 1.93 | lane sign-off, bench |
| main clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns | lane +9.9 ps (sign-off, every mode and corner); top -218.8 ps at SS and -26.1 ps at TT in its sign-off (build/top_v3, no ECO), lane inputs behind long nets over the lane rows; flat timing across both levels -370.2 ps at a lane-5 load-port register | runs/lane_third_pass.rst, runs/top_first_signoff.rst |
| hold at FF, 8 ps uncertainty | no negative slack | lane +10.0 ps (sign-off); top -55.9 ps at FF, 306 endpoints, in its sign-off (build/top_v3, no ECO); flat timing -76.5 ps, 1,083 endpoints | runs/lane_third_pass.rst, runs/top_first_signoff.rst |
| slew | Liberty limits (320 ps) | lane met, worst 315.7 ps at FF (sign-off); top 1,714 pins at SS in its sign-off (build/top_v3, no ECO), worst 1,035 ps on a lane-crossing net that repair_timing moved to M3 | runs/lane_third_pass.rst, runs/top_first_signoff.rst |
| clock slew and port skew | 60 ps; 58.8 ps at the ports | lane met: clock pin slew 27.9 ps at TT, port skew 52.5 ps at SS (sign-off); top port skew 111.8 ps at SS (98 of 1,628 port registers) and 18 clock pins over 60 ps at TT, worst 234 ps (sign-off, build/top_v3) | runs/lane_third_pass.rst, runs/top_first_signoff.rst |
| lane cells | ceiling 50,000, about 25,000 estimated | 38,929 after synthesis, 43,117 routed (third build) | lane sign-off, size; runs/lane_third_pass.rst |
| top cells | ceiling 30,000, about 15,000 estimated | 39,348 after synthesis (39,193 without buffers and ties, 45,000 allowed by the size check), 66,719 after the tree and 70,633 at global route (build/top_v3) | top sign-off, size; runs/top_route.rst |
| lane utilisation | 53% | 53.07% placed, 54.2% routed (third build) | `make targets` on build/lane_v2; lane final report |
| channels between lanes | at most 12 um | 10.368 um | `make targets` on build/top_v3 at global route |
| SLVT share | at most 32% of cells on each level | lane 1.7% routed (third build), top 2.7% at global route (build/top_v3) | `make targets` on build/lane_v2/6_final.odb and build/top_v3/5_1_grt.odb |
| static IR drop at the workload's power | 0.4% lane, 2.0% top (3% at 1.25 times peak) | lane VDD 0.338%, VSS 0.362% (sign-off, 29.1 mW, ideal supplies at the lane's M6 pins); top not measured: its sign-off's IR check could not run on build/top_v3, whose M8 and M9 straps lie 2.325 um off the bump plan, so the IR maps of both levels (`make ir-maps`) fail at the top | runs/lane_third_pass.rst, runs/top_first_signoff.rst |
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
  included: 932 or 933 flops a chain, PASS) and through the nine chains of
  the top's final netlist with the lanes' final netlists inside
  (build/top_v3: eight chains of 4,435 to 4,437 flops through the top and
  the lanes, and one of 193 ring_clk flops, PASS);
- the top from synthesis to a routed database with no marker and a GDS
  (build/top_v3), and its first full sign-off, every failing item on
  signoff/pending (runs/top_first_signoff.rst): 23 checks pass, LVS,
  routing, gate-level simulation, equivalence and the RTL comparison
  included;
- flat timing across both levels on the top's sign-off run, both modes at SS
  and FF (`make flat-timing FLAT_TOP_RUN=build/signoff/top_v3`): it runs and
  fails on the top's misses, worst -370.2 ps setup at SS and -76.5 ps hold at
  FF, beside the top's own -218.8 ps and -55.9 ps
  (runs/top_first_signoff.rst).

Open:

- the top's timing, slew and clocks: build/top_v3 had no ECO. An ECO on a
  copy of it (build/top_v3e) inserted 491 buffers on 764 nets for slew and
  571 hold buffers (hold -57.5 to -36.2 ps by its own estimate) and then
  spent over 70 minutes in its incremental
  global route of 9,395 nets without finishing; it was stopped to give the
  sign-off memory. The worst setup and slew paths end at lane inputs behind
  nets that cross the lane row, which repair_timing took from M4 to M7 down
  to M3 (1,035 ps of slew on net38908). build/top_v5 (scripts of a3dd971
  and 4877932) keeps repair_timing off those nets and names its registers;
  its first global route had no overflow, -307.3 ps setup, -2.4 ps hold and
  422 slew misses, worst at the flops of a short clock branch chain whose
  one repeater stood at the spine corner. With the repeater beside the port
  (4877932) the tree stage and global route ran again: no overflow,
  -189.4 ps setup, -9.7 ps hold, 378 slew misses, 69,886 cells
  (runs/reports/top_v5_grt.txt). The worst path still starts at that
  chain's flop, and the top's flops still reach 1,315.6 ps against a mean
  of 899.4 ps, so the repeater's place was not the whole cause. It is not
  detailed-routed;
- the top's crossings, which pass on build/top_v5's placement but not on
  build/top_v3's numbered names, and its IR drop, which the sign-off could
  not measure on build/top_v3's grid and which the IR maps script therefore
  fails at the top; both wait for build/top_v5 to be routed;
- DRC at the top: 68 markers of M4.S.2 in the sampled windows, all between
  the M4 signal pins and supply straps of the kit's fakeram7_256x256
  abstract (24 nm apart against 40 nm), which the GDS draws from the LEF;
- the top's hand-off views, not written for build/top_v3;
- a candidate RTL change after freeze, with its report: the skid's main
  clock-gate enable takes `out_ready` from the merge pair's and merge
  centre's arbitration without a register (-184 ps and -177 ps at the
  skid copies before repair at global route, in trial runs of the top's
  back end); at build/top_v5's global route clock-gate enables of the input
  and output ports are among the worst paths (-230 to -252 ps at
  u_in_port.u_main_gate copies from u_distributor.second_half_key_reg,
  -235.1 ps from out_ready at u_out_port.u_gate);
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
clean clone of commit 4877932 passed all 17 of its steps in about 10 minutes with
three threads for the flow and three jobs for sign-off, beside other runs;
the commits after it change README, runs/ and signoff/pending only. The top's placement takes about 2 minutes, its
tree stage 12 to 15 minutes and its global route with repair 57 to 80
minutes on four to eight threads; its detailed route took 5 hours for 14
passes on eight threads (about 18 GB) on build/top_v3. The top's full
sign-off took 72 minutes with ten jobs; its own process holds about 20 GB
and its timing and routing sessions 11 to 15 GB each, so it needs the
machine nearly to itself (a run beside the flow's ECO was killed for
memory). A full run of the lane to GDS takes about two and a half hours on
five to eight threads, most of it in detailed routing (62 minutes, 19 GB)
and the two ECO rounds (44 and 28 minutes at six threads, the first run
twice on DRT-1231); the lane's sign-off takes 11 minutes with six jobs.
