Rebuild on an empty build folder and margins at global route
=============================================================

The working period of 2026-12-23 started on a new machine whose cache held
no earlier result, so both levels were rebuilt from the committed files.

The lane rebuilt
----------------

``make THREADS=8 lane-views lane-gds lane-views-final`` on the scripts of
a6e8f42 took 117 minutes from synthesis to the final views (detailed route
34 minutes at 19.9 GB, the ECO's two rounds 20 and 23 minutes at up to
23.4 GB). Its first ECO round stopped once with DRT-1231 at
``u_loader/pending_box[190]_reg/SI``, the pin that stopped build/lane_v2's
first round, and passed on its second try. The final report gives the
lane's earlier figures exactly::

   setup WNS (slow)               11.1 ps
   hold WNS (fast)                10.0 ps
   cells (no fill, taps)         43117
   utilisation                    54.2 %

Its sign-off (``signoff run signoff/bvh_lane.toml -j 4``, 29 minutes beside
the top's global route) gives SIGNOFF PASS bvh_lane with 29 checks passed,
setup +9.9 ps and hold +10.0 ps, as before (runs/reports/lane_signoff_rebuild.txt)::

   SIGNOFF PASS bvh_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top to its tree stage
-------------------------

Synthesis gave 43,384 cells. Placement took 6 minutes on four threads
(+3.1 ps at SS), and the tree stage gave the figures of build/top_p3
exactly: -62.5 ps of setup at SS, -1.7 ps of hold at FF and 68,357 cells.

Global route against the routed wires
-------------------------------------

From global route to its routed wires build/top_p3 lost 70 ps of setup at
SS (+0.6 to -69.8 ps), and build/bvh_builder 104 ps (+0.2 to -104.0 ps).
Slew went from 73 pins over the limit to 2,587 pins over 290 ps on
build/top_p3. The ECO then had to add over 1,100 cells, 974 of them in the
spine, ahead of a whole route that did not converge (top_strip.rst).

A probe on the rebuilt lane (scripts/rc_probe, outputs in build/dev_rc,
slow corner only) compared the global route's estimate on its saved guides
with the extracted wires of its detailed route, net by net (39,794 signal
nets). The ratios of extracted to estimated, as medians:

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - total capacitance
     - wire delay
   * - under 10 um
     - 30,249
     - 0.88
     - 0.75
   * - 10 to 50 um
     - 5,237
     - 1.04
     - 1.13
   * - 50 to 150 um
     - 4,077
     - 1.06
     - 1.17
   * - over 150 um
     - 231
     - 1.08
     - 1.20

The lane's own setup was better on its wires than estimated (-12.0 ps
against -16.6 ps before its ECO), and its register clock arrivals fell from
466.1 to 412.6 ps on the mean. Slew at the 24 pins over the limit on its
wires was a median 1.18 times the estimate. So long nets, which the top has
many more of than the lane, come out slower on their wires than at global
route, and an estimated clock that runs later than the routed one moves
the top's registers against the lanes' fixed models. Neither was measured
on the top itself. A uniform scale of the layers' resistance and
capacitance by 1.08 matched the long nets but made the lane 17 ps too
pessimistic on the median endpoint, so the estimate was left as it is.

The top's global route now repairs setup to 40 ps and slew to 10% inside
the limit (``TOP_GRT_SETUP_MARGIN``, ``TOP_GRT_SLEW_MARGIN``), so that the
buffers that the wires will need are placed before the first route. A slew
margin of 20%, which the ratio of 1.18 would suggest, left the stage's
first repair_design running for 35 minutes on one thread without an end,
and was stopped.

The slow part of a margin is the repair on global-route parasitics. A stack
of the stalled session (gdb) showed repair_design inside
``RepairDesign::makeRepeater``, ``Resizer::resizeToTargetSlew`` and
``EstimateParasitics::ensureWireParasitic``, which calls
``GlobalRouter::updateDirtyRoutes`` and FastRoute for each repeater. The
margin is now set as a design limit of 288 ps (``set_max_transition``)
ahead of the repairs and put back to 320 ps before the stage's reports,
which leaves the lanes' own input limits as they are (fd6934d). With it the
stage took 52 minutes on three threads, most of it on one.

Both global routes start from the same tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - build/top_a (no margins, as build/top_p3)
     - build/bvh_builder (40 ps, 288 ps)
   * - setup WNS at SS
     - +0.6 ps
     - +39.6 ps
   * - hold WNS at FF
     - -7.7 ps
     - -0.3 ps
   * - slew buffers of the first repair
     - 1,264 in 1,031 nets
     - 1,913 in 1,350 nets
   * - pins over their limit
     - 73
     - 84 (lane inputs at their 40 ps FF limit among them)
   * - overflow
     - 0
     - 0
   * - cells
     - 70,773
     - 71,556
   * - stage time
     - 43 min, three threads
     - 52 min, three threads

The margins cost 783 cells, about 1% of the top.

DRT-1231 in the router's source
-------------------------------

The incremental ECO routes stopped six times with DRT-1231, always at the
SE or SI pin of an SDFHx1 flop on a net that the ECO had kept
(top_routed.rst), and the lane's rebuild stopped once so as well. The
detailed router's source (OpenROAD, ``FlexDRWorker::initNet_term_helper``)
raises it when a worker takes in a pin and none of the pin's access points
lies inside the worker's box. In an incremental run the first pass skips
nets that have wires, so kept nets enter workers only in the second and
third passes, which is where every stop came. A kept net takes a pin into
a worker where one of its vias lies on a pin shape of the same net. In the
session that routed a net, a via counts as a pin connection only at an
access point, but a database read back marks any via that overlaps a pin
shape of its net as connected. In the kit's LEF the SE pin of SDFHx1 is an
M2 strip about 1 um long on a track, and the scan-enable and scan-chain
nets pass along such strips. That reading explains why the pin changed
from try to try and why clearing the nets beside the named pin did not
help. It was read in the source and not checked on the stopped nets'
vias. The ECO routes the whole top again instead, and the cure it points
to (routing again every kept net that touches an M2 pin strip, about one
net a scan flop) has not been tried.

build/top_a's wires against its global route
--------------------------------------------

A probe on build/top_a (scripts/wire_probe, outputs in build/dev_topwires,
slow corner alone unless named) timed the same database on its global-route
estimate and on the extracted wires of its route of 14 passes:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - global route
     - routed wires
   * - setup WNS, TNS
     - +0.7 ps, 0
     - -70.0 ps, -802.5 ps (36 endpoints)
   * - pins over their slew limit
     - 9
     - 1,245 (17 lane inputs)
   * - pins over 290 ps
     - 820
     - 2,389
   * - register clock arrival, min, mean, max
     - 757.3, 859.1, 940.1 ps
     - 705.7, 825.5, 915.9 ps
   * - hold at FF, WNS and TNS
     - -7.7 ps, -14.2 ps
     - -10.0 ps, -133.4 ps

The routed wires are 4 to 6% shorter than the global route's, but carry
about a quarter more capacitance per micron where routing is dense (ratio
1.32 in the channels between lanes and on nets mostly on M6, 1.15 in the
spine, 1.02 in the strip). Of the worst 30 endpoints' 65 ps of lost slack,
55 ps is data path. The worst path crosses the lane row twice, and its runs'
eight stages are 98 ps slower together; over all 841 runs the delay rose by
a median of 39.6 ps (212 to 253 ps). The rest is the clock: lone trunk nets
on M4 and M5 extract at 0.07 to 0.11 fF/um against an estimate of 0.19, so
on u_centre's paths the capture branch comes 45 ps earlier and the launch
branch about 20 ps earlier (-24 ps of slack).

The 1,244 slew pins lie on 411 nets of a median 96 um with 2 loads, driven
by SDFHx1 registers (184 nets), small logic cells (about 170) and hold
buffers (41), 975 of the pins in the spine. Their routed slew is a median
1.23 times the estimate. 1,150 of them stood between 250 and 320 ps at
global route, so a slew margin of 10% does not hold them, and a margin of
40 ps does not cover the paths that cross the lane row twice. The
estimate's capacitance for the channels and M6, and for the clock trunk,
is the cause to correct next. Not measured: net resistance, the fast and
typical corners by endpoint, and coupling inside the lanes' abstracts.

build/bvh_builder routed: what the margins bought
-------------------------------------------------

The working period of 2026-12-24 started build/bvh_builder's detailed route
in its first minute (``make THREADS=12 -o build/bvh_builder/5_1_grt.odb
top-route``, scripts of fd6934d): 14 passes, 10 markers at the end (5 on
M2 end-of-line and spacing rules, 4 M3 spacing, 1 M2 short), 6,416 s
(1 h 47 min) and 18.7 GB at 12 threads. Markers after each pass, against
build/top_a's route of the same length:

.. list-table::
   :header-rows: 1

   * - build
     - markers after passes 0 to 14
   * - build/bvh_builder (40 ps, 10%)
     - 47,445 / 13,808 / 12,014 / 2,938 / 1,761 / 1,351 / 941 / 743 / 668 / 597 / 249 / 123 / 109 / 30 / 10
   * - build/top_a (no margins)
     - 46,409 / 13,801 / 11,612 / 2,860 / 1,663 / 1,200 / 797 / 651 / 471 / 424 / 295 / 172 / 147 / 51 / 46

The wire probe (scripts/wire_probe, now given the build and its output
folder as PROBE_BUILD and PROBE_DIR) timed build/bvh_builder at SS alone on
its global route's estimate and on its routed wires, extracted by the ECO's
first step (outputs in build/dev_bbwires):

.. list-table::
   :header-rows: 1

   * - figure at SS, slow corner alone
     - global route
     - routed wires
   * - setup WNS, TNS
     - +5.8 ps, 0
     - -19.1 ps, -114.2 ps
   * - pins over the slew limit
     - 11
     - 457
   * - register clock arrival, min, mean, max
     - 761.3, 858.1, 939.5 ps
     - 709.9, 829.0, 924.0 ps

The margins took the routed top from -70.0 ps (build/top_a) to -19.1 ps,
and its slew pins from 1,245 to 457, for 783 cells more at global route.
The route itself was no slower and ended with fewer markers.

The global-route stage reports +39.6 ps for the same database, the probe
+5.8 ps. The worst endpoints at SS alone are output ports (out_data[509],
+5.8 ps; +23.4 ps on the routed wires). The port budgets are set with
signoff's ``at_mean_arrival``, which takes as reference pin the register
clock pin nearest the mean arrival at every loaded corner: in the stage's
session with SS and FF loaded that is another pin than with SS alone, so
the stage timed the output budgets about 34 ps easier than a session of
one corner does, as sign-off's are. The stage's repair therefore left the
output paths about 34 ps short of its margin. Not yet changed.

Wire capacitance by layer at global route
-----------------------------------------

``TOP_GRT_WIRE_CAP`` (flow/top/grt.tcl) now scales the platform's wire
capacitance of each layer at global route, as layer and factor pairs; the
default, ``none``, keeps the platform's values, with which every build
named here was made. The factors are build/top_a's medians of routed to
estimated capacitance for signal nets that run mostly on one layer:
M2 1.04, M3 1.08, M4 1.14, M5 1.10, M6 1.32, M7 1.11. They reach the clock
nets too, which the estimate already makes heavier than routed.

Fitted on build/top_a, the scaled estimate of its global route gives
-60.7 ps at SS against -70.0 ps routed (+0.7 ps plain), and 878 slew pins
against 1,245 (9 plain). Tried on build/bvh_builder, which the factors
were not fitted on, the scaled estimate gives -0.5 ps against -19.1 ps
routed (+5.8 ps plain) and 262 slew pins against 457 (11 plain). At the
30 endpoints worst on the routed wires of build/bvh_builder the estimate
was a median 61.0 ps optimistic plain (45.3 to 101.7) and 34.8 ps scaled
(11.8 to 70.7); over all endpoints common to the three reports the scaled
estimate was a median 13.3 ps pessimistic, the plain one 1.0 ps
optimistic. The per-layer ratios themselves repeat on build/bvh_builder's
wires within 0.06 (M2 1.04, M3 1.08, M4 1.14, M5 1.10, M6 1.32, M7 1.17;
scripts/wire_probe/nets.py), so the capacitance they correct is a steady
property of the routed top; but they account for less than half of what the
worst paths lose, and over-repair the median path
(scripts/wire_probe/endpoints.py). What they leave is in
the clock (u_centre's capture branch, as on build/top_a) and in weak
drivers on long nets in the spine: the worst routed path,
g_rebase[0].u_rebase.u_lane_skid.in_ready_reg to spare_select[1]_reg,
+76.2 ps plain, +20.6 ps scaled and -19.1 ps routed, has an AND2x2 with
nine loads at 182 ps of slew and an OR3x1 and INVx2 at 130 ps.

A global route of build/bvh_builder's tree stage with the factors, 15 ps of
setup margin and no slew margin (build/dev_cap, ``make TOP_OUT=build/dev_cap
THREADS=3 TOP_GRT_SETUP_MARGIN=15 TOP_GRT_SLEW_MARGIN=0
TOP_GRT_WIRE_CAP="M2 1.04 M3 1.08 M4 1.14 M5 1.10 M6 1.32 M7 1.11"``, beside
the route) ended at +12.6 ps at SS and +2.5 ps at FF as its stage reports
them, 93 pins over their limit (lane inputs at their FF limit of 40 ps
among them), 71,750 cells (194 more than the margins) and no overflow, in
50 minutes on three threads. It was not routed.

The single-round ECO on build/bvh_builder, stopped
--------------------------------------------------

``make THREADS=12 TOP_ECO_ROUNDS=1 TOP_DRT_FINAL_END_ITERATION=25 -o
build/bvh_builder/5_route.odb top-gds`` ran the single round (9982954) on
the routed top for the first time. On the extracted wires it began at
-19.5 ps of setup at SS, -14.8 ps of hold at FF and 1,402 pins over its
290 ps target. The clock step swapped 143 leaf drivers to a faster flavour
and listed 23 (22 clock-gate copies in u_centre's pair buffers and the pair
queues, one leaf buffer) still over 55 ps at TT as SLVT, which this round
leaves unsplit: 103 register clock pins stay over 60 ps at TT. The repair
inserted 509 slew buffers (946 pins over 290 ps found), 365 hold buffers
(512 endpoints) and resized cells for setup, 992 cells in all, and padded
607 cells at the input route's 10 markers.

The round then routed the whole top again from its guides. Each pass took
as long as the first route's (24 minutes against 20 to 22 on 12 threads,
25.0 GB at the peak), but the markers fell more slowly, 55,048 after
pass 0 and 20,550 after pass 1, against 47,445 and 13,808, with twice as
many shorts on M2 and M4 (3,039 and 1,579 against 1,225 and 743). At that
rate the round would not end within the period, as build/top_p3's first
round did not (21,974 markers after five passes), and it was stopped in
its third pass (runs/reports/top_eco_route_stopped.txt, both routes'
markers by rule and layer after passes 0 and 1). The top was taken to GDS and sign-off
without an ECO (``TOP_ECO=0``) instead, for a sign-off that lists every
miss of the routed database, its 10 route markers included.

The single round now takes ``TOP_ECO_ROUTE_ALL``: with 0 it routes only the
nets that the repair touched, and starts from the DRT-1231 pins listed in
``TOP_ECO_ACCESS``. Not yet run on this build.

Sign-off of build/bvh_builder without an ECO
--------------------------------------------

``make THREADS=8 TOP_ECO=0 -o build/bvh_builder/5_route.odb top-gds`` took
the routed database through fill, the final timing and the GDS in 12
minutes, and ``signoff run signoff/bvh_builder.toml -j 10 --out
build/signoff/bvh_builder`` judged it (runs/reports/top_signoff_noeco.txt,
each check's line and its failing items). The routing, levels, goals and
record checks had not reported 2 h 20 min into the run, when the period
landed, so the run's verdict is not recorded. It is the first sign-off of a top
on the current RTL and the planned tree. What it shows:

- Function and logic pass in full: bench, coverage, mutants, design, size,
  structure, equivalence, RTL match and crossings, and the gate-level runs
  on the synthesised and the final netlists, 24 of 24. The power-up
  failure of the earlier build (design review C13) is gone on a routed
  netlist; its pending row is stale and is removed.
- Placement, macros, grid, parasitics, corners, power, IR, sdc,
  exceptions and constrained pass.
- DRC keeps only the M4.S.2 `tool:` row, tried again with signoff 1.6d on
  this GDS: 68 markers of the same kind, all at the west pins of the
  fakeram7_256x256 abstract.
- LVS finds one short (``_05792_`` to ``net57992``), one of the route's 10
  remaining markers, which an ECO route would take out.
- Setup at SS misses by 19.1 ps (15 endpoints, the worst from
  ``g_rebase[0].u_rebase.u_lane_skid.in_ready_reg`` through weak spine
  logic), hold by 20.1 ps at FF (107 endpoints, the worst from
  ``scan_in[5]`` to a scan input of the output port), 14 at TT and 4 at SS.
  Slew: 442 pins over 320 ps at SS, 105 at TT, 224 at FF, the worst on
  the scan enables of clock-gate copies (446 to 459 ps). These are what the
  ECO is for.
- New: recovery at SS misses by 180.8 ps from ``rst_n`` to the RESETN pin
  of ``lane_rst_n[5]_reg`` and ``lane_rst_n[4]_reg``. The sign-off SDC
  bounds the reset pin to the registers' asynchronous pins by one cycle,
  counting the input budget of 590 ps from the register at the mean
  arrival, while the flow's SDC gives the reset eight cycles and keeps its
  hold, so the flow neither repaired this path nor knew its bound. Since
  338b95c the lanes' reset registers clear from the pin (C13), and those of
  lanes 4 and 5 stand in the north-west strip: the pin's net passes a hold
  buffer (88 ps), an input buffer and a run across the lane row (four
  stages, 270 ps). The flow's SDC is to carry the same bound on these
  paths.

Rebuild with the reset bound and clock-gate groups of 24
--------------------------------------------------------

The machine of the period of 2026-12-24 evening began with an empty
build/. The lane was rebuilt from the committed files of b66a6c6 and
signed off again (SIGNOFF PASS bvh_lane, 29 checks,
runs/reports/lane_signoff_throughput.txt), and the top was rebuilt on it
with two changes of 8567d53:

- The flow's SDC bounds ``rst_n`` (1,176 ps) and ``ring_rst_n``
  (5,000 ps) to the asynchronous pins, as sign-off's SDC does. The bound
  wins over the eight cycles that the static inputs get. At the tree stage,
  after repair, the path to ``lane_rst_n[5]_reg/RESETN`` has +9.2 ps at SS
  (``reports/cts_reset.txt``), where build/bvh_builder's sign-off found
  -180.8 ps.
- Clock-gate copies and leaf buffers drive at most 24 registers
  (``TOP_CTS_GATE_GROUP``): 48 clock gates with 775 copies and 183 leaf
  buffers, as build/top_b had.

``make THREADS=12 TOP_ECO=0 top-gds`` ran the tree stage in 7 minutes and
the global route with its repair in 55 minutes (5.7 GB). A clean folder
could not reach GDS with ``TOP_ECO=0``, since ``eco.sha`` had no rule in
that case, which 8119662 adds.

.. list-table::
   :header-rows: 1

   * - Stage, build/bvh_builder
     - scripts of fd6934d (groups of 32)
     - scripts of 8567d53 (groups of 24, reset bound)
   * - global route, setup WNS at SS
     - +39.6 ps
     - +13.2 ps
   * - global route, hold WNS at FF
     - -0.3 ps
     - -11.9 ps (removal from ``rst_n`` to ``lane_rst_n[2]_reg``, which
       the flow keeps and sign-off's SDC does not check)
   * - global route, slew pins
     - not recorded
     - 69 (lane 1's load-bus pins over their 40 ps at FF among the worst)
   * - standard cells at global route
     - 71,556
     - 71,711
   * - overflow
     - 0
     - 0

The global route kept 13.2 ps of the 40 ps margin it repairs to, against
+39.6 ps on the earlier build. Both figures are from the stage's own
session with SS and FF loaded, which times the output ports against
another reference register than sign-off does (see above), so the routed
figure is the one to judge.

Its detailed route at twelve threads gave 46,461 markers after the first
pass (47,445 on the earlier build), then 13,514, 12,265, 3,299, 1,613,
1,128, 930, 705, 537, 382, 242, 141, 87, 70 and 70, and was still running
2 h 10 min in, when the period landed. The earlier build ended at 10
markers after 14 passes in 1 h 47 min. Its final database, sign-off and
routed figures are not recorded here.
