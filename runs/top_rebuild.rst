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
