The planned top routed
======================

build/bvh_builder is the top of the current RTL on the planned clock tree,
with the runs across the lane row, built by make from the scripts of commit
24f7978 up to global route on the rebuilt lane's final views
(runs/top_crossing.rst). This record takes it through detailed routing, the
routed ECO and sign-off.

Detailed route
--------------

The route started from global route with no overflow, setup +0.2 ps at SS,
hold -0.7 ps at FF and 22 pins over their slew limit. It ran on 12 threads
with little else on the machine and ended clean after 13 passes::

   [INFO DRT-0199]   Number of violations = 42002.    (first pass, 26 min)
   [INFO DRT-0199]   Number of violations = 10269.    (28 min)
   [INFO DRT-0199]   Number of violations = 8972.     (13 min)
   [INFO DRT-0199]   Number of violations = 1339.     (11 min)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   router violations                       0
   runtime                          5956.88 s elapsed, 18078872 kB peak
   [INFO ANT-0002] Found 0 net violations.

The route took 99 minutes, against 5 hours and 14 passes on eight threads
for build/top_v3, and peaked at 17.7 GB.

The router's report of its first pass (37,677 markers) was mapped by rule
and layer with ``make drc-map`` (runs/reports/top_drt_pass0_markers.txt and
the picture beside it). Every marker lies outside the macros, nearly all on
M2 to M4, and the densest bins are in the spine's top rows under lanes 1 to 3
(x 340 to 520 um, y 40 to 55 um). The spine's cell density explains the
place. In 40 um columns below the lane row the cells cover 36 to 54% of the
area and carry 12 to 17 pins per um² between x 320 and 520 um, against 2 to
9% elsewhere along the spine (runs/reports/top_spine_density.txt). The input
and output ports, the merge centre and the distributor sit there beside the
stream pins, and the lanes' bottom-edge pins and the runs' drivers take the
rows above them. Spreading that logic along the spine is left to the next
placement, since any change before global route would rebuild this top.

Clock-pin slew after routing
----------------------------

Sign-off limits clock-pin slew to 60 ps at TT. With the routed wires
extracted, 1,627 of the 14,885 register clock pins read over it, behind 131
copies of the RVT clock gate (ICGx4, up to 32 registers each) and two LVT
leaf buffers, worst 82.3 ps. The tree stage had sized these drivers on the
placement estimate, which gave 70.4 ps at worst.

The ECO now starts from a session at TT alone on the extracted wires
(flow/top/eco_clocks.tcl). Each leaf driver whose registers see more than
55 ps takes the next faster flavour of its cell, RVT to LVT and then LVT to
SLVT, and the pins are measured again after each round. A flavour keeps the
cell's outline and pins, so these drivers keep their routed wires. Drivers
still over 55 ps as SLVT drive long leaf nets. The ECO splits their
registers in two halves along the longer side of their spread, moves the
driver to the centre of the first half, and gives the second half a copy of
the driver at its centre::

   eco_clocks: round 1, 3572 of 14885 clock pins over 55.0 ps behind 133 drivers, worst 82.3 ps, 1627 pins over 60 ps
   eco_clocks: round 2, 850 of 14885 clock pins over 55.0 ps behind 39 drivers, worst 76.6 ps, 426 pins over 60 ps
   eco_clocks: round 3, 399 of 14885 clock pins over 55.0 ps behind 20 drivers, worst 76.6 ps, 125 pins over 60 ps
   eco_clocks: 133 drivers to a faster flavour, 20 over the limit as SLVT to be split

A first ECO with one round of swaps and no split was stopped in its
detailed route, since it would have left 426 pins over the limit.

Routed ECO
----------

The ECO reads the routed database with its extracted wires at SS and FF,
after the clock drivers have taken their faster flavours::

   setup WNS (slow)       -104.0 ps
   setup TNS (slow)      -2017.4 ps
   hold WNS (fast)          -7.5 ps
   hold TNS (fast)         -52.4 ps
   max slew violations      1214

Setup at SS is 104 ps worse than at global route, where it was +0.2 ps, and
the worst path ends at u_pair45's queue select register. Once the clock
drivers are split, repair_design buffers 751 nets over their slew limit
(427 buffers, 67 resized), repair_timing resizes 130 cells for setup and
inserts 160 hold buffers, all on its own figures without the wires of the
new nets::

   eco: 607 cells more than before, 2701 nets routed again

The ECO's detailed route then starts from the 2,701 touched nets, and its
first pass found 23,849 to 25,186 markers in each try.
Five tries stopped in the router's second or third pass, 30 to 45 minutes
in, each at a scan pin of a flop that had no access point::

   [ERROR DRT-1231] Pin u_load_east2.payload_out\[502\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_centre.g_pair_buffer\[1\].u_buffer.spare_data\[189\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_centre.g_pair_buffer\[0\].u_buffer.spare_data\[70\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_out_port.g_entry\[0\].stored\[380\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_load_west2.payload_out\[167\]_reg/SE does not have access point

The make rule runs the ECO again after each such stop, up to three times,
with the nets of the named cell and of every cell within 1 um of it routed
again from the start. The first three pins are kept in
flow/top/eco_access.txt, so that a rebuild clears them in its first try.
The fourth and fifth stopped the first and second tries of the second make
run, whose third try was stopped by the end of that working period. Each
stop costs a whole try, and no cause was found in the router's log (its
pin-access step reports no failed pin). Every stop so far is at the scan
enable or scan input of a scan flop (SDFHx1).

Whole route after the repair
----------------------------

The router raises DRT-1231 when one of its workers takes in a pin through
a wire that the ECO kept, but finds none of the pin's access points inside
its own box. The boxes move from pass to pass, so the pin differed from try
to try, and clearing the named pins' nets did not end the stops. The ECO
now removes every net's wires once the repair is done and routes the whole
top again from the global route's guides (``TOP_ECO_ROUTE_ALL = 1``,
commit ca8eacd), as the top's own detailed route had done without the
stop. On build/bvh_builder::

   eco: 607 cells more than before, 2701 nets routed again
   eco: every net routed again, 68362 nets' wires removed
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 31493 violations.
   ...
       Completing 100% with 0 violations.
   6089.57 s elapsed, 24220972 kB peak

The ECO took 101 minutes on 12 threads, 95 of them in a detailed route of six passes,
with a peak of 24.2 GB, and fill, the final database and the GDS another
20 minutes. The final stage's own timing on the extracted wires, with the
routed lane views:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - final (6_final)
   * - setup WNS / TNS at SS
     - -104.0 / -2,017.4 ps
     - -7.8 / -21.3 ps
   * - hold WNS / TNS at FF
     - -7.5 / -52.4 ps
     - -32.2 / -2,380.3 ps
   * - slew pins over the limit
     - 1,214
     - 440

Setup is 96 ps better, since the repair's buffers and resizing now have
wires routed for them. Hold is 25 ps worse. The repair inserted its hold
buffers against the wires of the first route, and the second route changed
the scan paths between the clock regions. The worst misses run from a
register under the spine's second tap (clock at 451.9 ps at FF) to the scan
inputs of the centre's pair buffer 1 (-32.2 ps). The worst slew pins are on
repair wires (place26605/A, 560 ps) and on the enables of the centre's
pair-buffer clock gates (453 ps). A second ECO round on these extracted
wires was not run.

Sign-off
--------

``signoff run signoff/bvh_builder.toml`` on build/bvh_builder after the
ECO, with eight jobs, ends SIGNOFF OPEN (runs/reports/top_signoff.txt).
Crossings, port skew, LVS, grid, power and IR drop pass, so their pending
rows from build/top_v3 are removed. Static IR drop at the workload's 218 mW
is 1.49% on VDD and 1.55% on VSS with the bumps of the grid plan as
sources. What fails:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - setup, func SS
     - -7.8 ps, 4 endpoints
     - u_pair45 through logic in the spine and back (runs/top_strip.rst)
   * - hold, FF / TT / SS
     - -32.2 / -13.7 / -18.4 ps, 82 / 25 / 5 endpoints
     - hold buffers sized on the first route's wires
   * - slew, SS
     - 413 pins, worst 560 ps
     - slew repair on the first route's wires
   * - clock slew, TT
     - 15 pins, worst 61.0 ps
     - leaf gates of the centre's queues
   * - gate-level simulation
     - 24 of 24 runs
     - lanes out of reset at the first edge (runs/top_strip.rst)
   * - DRC M4.S.2
     - 100 markers
     - inside the kit's fakeram7_256x256 abstract (``tool:`` row);
       ``make macro-spacing`` finds 0 on this GDS

Routing passes. Two more checks fail on what lies outside the build: the
lane's sign-off report (build/signoff/bvh_lane) predates the change to
rtl/bvh_builder.sv, through whose bench the lane is tested, so levels asks
for the lane's sign-off again; and record finds this build's figures off
those of runs/signoff.csv, which still holds build/top_v3's. The run took
2 hours 36 minutes with eight jobs beside other runs, 2 hours 9 minutes of it
to the end of IR drop and 27 minutes more in the routing check.

Cause of the hold misses after the ECO
--------------------------------------

The worst hold path of the sign-off at FF was timed again in OpenSTA with
the fast corner alone, once on the routed database before the ECO
(5_route.odb with its extracted 5_route.spef) and once on the final one
(6_final.odb with 6_final.spef), both of build/bvh_builder and with the
flow's SDC. The launch side is the same in both (the base register of lane
2's rebase, clocked at 414.5 ps before and 451.9 ps after, behind the same
leaf buffer of the spine's second tap). The capture side is not:

.. list-table::
   :header-rows: 1

   * - capture clock of u_centre.g_pair_buffer[1].u_buffer.main_data[200]_reg at FF
     - routed, before the ECO
     - final
   * - leaf buffer clkbuf_leaf_10_clk_tap_spine2_net: loads, cap, arrival
     - 16, 53.3 fF, 494.6 ps
     - 22, 91.1 fF, 507.0 ps
   * - clock gate u_main_gate.u_icg_copy4: cell, registers, arrival of GCLK
     - ICGx4 RVT, 30, 546.0 ps
     - ICGx4 SLVT, 15 (split), 598.0 ps
   * - register clock pin
     - 555.2 ps
     - 600.2 ps
   * - hold slack of its scan input
     - -2.1 ps
     - -32.2 ps

The ECO's split of the over-limit gate moved the gate and its copy to the
centres of their register halves, which lengthened the leaf net ahead of
them (91.1 fF against 53.3 fF). The repair timed that changed net on
estimated wires, and once routed the gate's registers were clocked 45 ps
later. The scan and data inputs of those registers are where the worst hold
misses are. The ECO is therefore two rounds since commit 754ba82: the
first as before (faster flavours, splits, repair, whole route again),
and a second that repairs on the first one's routed and extracted
wires, swaps flavours but splits nothing, and routes only the nets that it
touches. Both rounds load the typical corner beside slow and fast, since
sign-off judges hold at all three, and repair slew to 290 ps, inside the
limit of 320 ps, since the buffers that the repair adds are sized on
estimated wires.

A smoke test of the first round on build/bvh_builder's routed database,
with the router replaced by a message, ran the clock session (57 s) and the
repair with three corners (495 s, 6.9 GB peak on three threads): 20 splits,
751 slew buffers for 1,140 nets over 290 ps, 128 cells resized for setup,
165 hold buffers, 936 cells more and 3,756 nets routed again.

The second round's route
------------------------

The second round was first written to route only the nets that it touches.
It was tried on build/bvh_builder's final database (5_3_eco.odb with its
extracted wires), on three threads beside build/top_p3's detailed route,
with the settings of commit 754ba82. The clock session found 133 register
clock pins over 55 ps at typical behind 11 drivers (worst 61.0 ps, 15 pins
over 60 ps); flavour swaps alone brought that to 0 pins over 60 ps, with 2
drivers left at 55.4 ps. The repair buffered 746 nets over 290 ps (365
buffers), resized 5 cells for setup and inserted 443 hold buffers::

   eco: 808 cells more than before, 4617 nets routed again
   [INFO DRT-0199]   Number of violations = 19565.
   [INFO DRT-0199]   Number of violations = 1140.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_load_west1.payload_out\[403\]_reg/SI does not have access point
   7750.90 s 20911980 kB

The router stopped in its third pass after 2 hours 9 minutes, again at the
scan input of a scan flop (SDFHx1) on a net that the round had kept: the
sixth such stop, all on the SE or SI pin of an SDFHx1. In the router's
source, the stop is raised when a pin that a worker takes in through a kept
wire has none of its access points inside the worker's box. So the second
round routes the whole top again as well (``TOP_ECO2_ROUTE_ALL = 1``), and
does not split clock drivers, so that the whole route moves only data wires
along the same guides; it repairs hold to 10 ps. On build/bvh_builder 37 of
the 40 worst hold endpoints at FF were registers behind the split gates of
u_centre's pair buffer 1 (33) or pair buffer 0 (3), and four were in lane
3's rebase (the first 40 endpoints of the probe's report, FF alone). The
whole-route variation of other paths has not been measured. Each round is
about 100 minutes on 12 threads.
