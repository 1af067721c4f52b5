North-west strip group and the lanes' reset at power-up
=========================================================

Two findings of build/bvh_builder's routed ECO and sign-off led to the
builds build/top_p2 and build/top_p3: paths that cross the lane row twice,
and lanes that leave reset at the first clock edge after power-up.

Paths across the lane row and back
----------------------------------

On build/bvh_builder's extracted wires (scripts of a722a93) the worst setup
paths at SS start in the north-west strip, pass through logic in the spine
and end in the strip again::

   Startpoint: u_pair45.turn_b_slice[4]_reg
   Endpoint: u_pair45.u_queue.spare_select[1]_reg
     cross_tx_545 ... cross_rx_545     994.1 to 1214.3 ps
     _62429_ OR3, _62431_ AND3, _62433_ OR2, _63039_ NOR2 in the spine
     cross_tx_581 ... cross_rx_581    1685.2 to 1960.2 ps
   -104.0 ps

The load data of lanes 4 and 5 left u_load_north in the spine
(u_lane5/ld_data[15], -63.0 ps), and 37 endpoints in the upper builder
missed on the reset's fan-out (-25.2 ps). The plan places u_load_north,
u_pair45 and the rebase of lanes 4 and 5 in the strip. The placer had
left all 596 cells of u_load_north in the spine, and 136 of u_pair45's 526
named cells and about 100 of each rebase's 560:

.. list-table::
   :header-rows: 1

   * - instance
     - spine
     - strip
   * - u_load_north
     - 596
     - 2
   * - u_pair45
     - 136
     - 390
   * - g_rebase[4]
     - 97
     - 476
   * - g_rebase[5]
     - 103
     - 453

An earlier move of these instances into the strip (78ad57a) was taken out
in d69d1b1, since without the runs across the lane row 2,457 nets then
crossed it and global route overflowed. The runs now carry every crossing
net up the three channels (runs/top_crossing.rst), so the move was tried
again (flow/top/strip_group.tcl, ``TOP_STRIP_GROUP = 1``).

The group holds the 2,127 cells named under those instances and the logic
between them. Synthesis flattens the design, so that logic is found by
connectivity. Each attempt was judged by the setup figure of the repair
after placement and by the number of nets in runs:

.. list-table::
   :header-rows: 1

   * - build, commit
     - rule
     - after placement
   * - build/bvh_builder, 9afa33d
     - placer region and group
     - region density -0.01 with the notch's blockage counted; with it
       lifted, the region diverged, -904 ps, legaliser failed (DPL-0036)
   * - build/top_p2
     - moved after placement, group formed after placement
     - -410.7 ps, 973 nets in runs: the group took in the buffers along
       nets out of it
   * - build/top_p2
     - formed before placement, placement buffers taken out, nets to 24
       pins followed
     - -149.6 ps, 829 nets: an inverter of lane 4's rebase between two
       42-pin nets stayed in the spine
   * - build/top_p2, e27af18
     - as above, nets to 64 pins
     - +6.8 ps, no violating endpoint, 825 nets (755 without the group)
   * - build/top_p3 (RTL of 338b95c)
     - the same
     - -622.4 ps: logic of the distributor's credit count joined
   * - build/top_p3
     - whole cone to group registers and lanes 4 and 5, nets over 64 pins
       left aside
     - -350.7 ps: an inverter of the upper builder with only 65-pin nets
       joined
   * - build/top_p3
     - the same, nets over 64 pins keep a cell out
     - -279.5 ps, 915 nets: the record mux of u_pair45's queue stayed in
       the spine
   * - build/top_p3
     - the same, nets to 128 pins
     - +4.8 ps, no violating endpoint, 839 nets; 7 slew pins left after the
       placement stage's three slew rounds

The global placer's regions could not serve. It counted the notch's hard
blockage (114,661 um2) into the strip region's fixed area of 28,606 um2,
and with the blockage lifted (the notch has no rows) it kept the other
cells off the region with dummy cells. The group is therefore moved after
global placement: its cells outside the strip keep their x and take their
height above the foot of their band from the strip's foot, and the
legaliser and the repair after the runs take them from there. The stage
fails if a group cell is outside the strip after detailed placement.

Lanes out of reset at power-up
------------------------------

Sign-off's gate-level runs of build/bvh_builder's synthesised and final
netlists failed 24 of 24, each at 1 ns::

   [1000] %Error: bvh_lane.sv:314: Assertion failed in bvh_builder_tb.dut.u_u_lane0: 'assert' failed.

Each lane's reset register sampled the synchronised main reset, so at the
first clock edge after power-up it still held its power-up value and a lane
could run one edge out of reset with arbitrary state. The first fix
(18a620e) cleared the register from the synchronised reset; the review of
that change (design review, C13) showed that a synchroniser which powers up
at 0 never gives the clear an edge, and 17 of 30 random power-up seeds
still failed in Verilator. The register now clears from the ``rst_n`` pin
and takes the synchronised reset as its data (338b95c):

.. list-table::
   :header-rows: 1

   * - register
     - random seeds 1 to 10
     - all zeros
     - all ones
   * - samples the main reset (a722a93)
     - 0 of 10
     - fail
     - fail
   * - clears from the pin (338b95c)
     - 10 of 10
     - pass
     - pass

These are ``make power-up`` and ``power-up-bad``, now CI steps. On
build/top_p3's synthesised netlist, sign-off's gate-level runs pass 12 of
12 and its bench 16 of 16 (``signoff run --only bench,gatesim``, not a
sign-off).

build/top_p3 after placement
----------------------------

build/top_p3 holds both changes (RTL of 338b95c, strip group of bb213a0),
on the lane views of build/bvh_lane. Its tree stage read -62.5 ps of setup
at SS and -1.7 ps of hold at FF, against -14.5 ps and +0.8 ps for
build/bvh_builder, and its global route stopped with congestion::

   M2             4400824        781844           17.77%             1 /  0 / 282
   M6             3058040        387320           12.67%             1 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 282 M2 gcells belongs to net37477, between two repair
buffers at x 520.1 and 686.6 um: a cell of the centre (_44111_, on
u_centre.g_slice[2].root_part[43]) stands in the channel between lanes 2
and 3, and its repair wire to u_centre.root_box[159]_reg east of the lane
row runs over lane 3, where M2 has no capacity. A hard blockage on that
channel, which carries no run, kept logic out of it but failed placement's
own check (DPL-0033) on the end caps inside it, so it was not kept. The
placement now moves the cells that the legaliser leaves in that channel to
the spine's top rows and legalises again (3be7bd0, 12 cells on
build/top_p3). The second global route of build/top_p3 then ended with no
overflow:

.. list-table::
   :header-rows: 1

   * - figure
     - build/bvh_builder (a722a93)
     - build/top_p3 (3be7bd0)
   * - setup WNS at SS
     - +0.2 ps
     - +0.6 ps
   * - hold WNS at FF
     - -0.7 ps
     - -7.7 ps (TNS -14.2 ps)
   * - slew pins
     - 22
     - 73
   * - overflow
     - 0
     - 0
   * - cells
     - 68,297
     - 70,773
   * - clk flops at SS
     - 776 to 926 ps
     - 757.3 to 940.1 ps

Its detailed route (make TOP_OUT=build/top_p3 THREADS=12 top-route) was
started at the end of a working period and stopped with it 17 minutes in,
at 60% of its first pass, before it wrote a database.

Detailed route
--------------

The route was started again the next period, on 12 threads, from the same
global route (the stamps of every earlier stage matched). The markers
after each pass::

   46409  13801  11612  2860  1663  1200  797  651  471  424  295  172  147
   51  46  46  14  14  10  10  9  9  6  6  4  4  4  4 ...

The first pass had 46,409 markers against 42,002 on build/bvh_builder, and
the route took about two hours to fall under 300, against 13 passes and 99
minutes to none there. From the 25th pass on, 4 markers stayed through the
router's later tile and stubborn-tile iterations, most of which ran on one
thread for 1 to 23 minutes each. The run was stopped by the end of the
period at its 52nd iteration, before it wrote a database. Its report of
the 50th pass places the four at one spot::

   Short  _21433_ / east2_payload[259]   (466.70, 50.63) on M2
   Short  u_pair23.grant_data[23] / net58899   (465.48, 50.60) on M2
   Short  _15550_ / net45111   (465.66, 50.28) on M3
   Short  _21419_ / net40601   (465.71, 48.13) on M2

That is the spine under lane 2, 10 um below its pin edge, where INV, NOR2
and AO21 cells of the pair-buffer and rebase logic fill 75% of a 5.4 um
square (the die's mean is 26%). 51 of the 14th pass's markers lay within
10 by 20 um of it. The other markers of every pass after the 13th were
gone by the 25th.

Both rounds of the ECO route the whole top again, so only the last route's
wires reach the layout, and the first two give the wires that the next
round's repair is timed on. Those two now end after 14 passes
(``TOP_DRT_WIRES_END_ITERATION``, commit 5cd3587), and the last one after
64. Each round also pads by one site, before its legalisation, the cells
within 3 um of its input route's markers, which spreads them out. Tried on
the placement of build/top_p3 with the 14th pass's markers, 609 cells were
padded, 350 moved (at most 3.8 um), and the placement stayed legal; a
smoke run of the first round on build/bvh_builder (router left out) padded
470 cells and passed its placement check.

The route of 14 passes then took 1 h 52 min on 12 threads, with a peak of
18.5 GB, and ended with 46 markers, 14 of them shorts on M2::

   router violations                      46
     Lef58EolKeepOut M2                    9
     Short M2                             14
     ...
   runtime                          6700.10 s elapsed, 18542488 kB peak

The first ECO round timed those wires at::

   setup WNS (slow)        -69.8 ps
   setup TNS (slow)       -474.3 ps
   hold WNS (fast)         -10.0 ps
   hold TNS (fast)        -165.6 ps
   max slew violations      2587

where slew is counted against the round's own 290 ps, with 3,662 of 14,885 register clock pins over 55 ps at TT behind 137 leaf
drivers before the swaps, and 337 behind 17 drivers after three rounds of
faster flavours, those 17 to be split. The round swapped 137 drivers,
padded 586 cells at the 46 markers, added 1,142 cells and routed all
64,599 nets again.

The round's whole route did not converge as the first route had. Its
markers after each pass, against the first route's::

   first route     46409  13801  11612   2860   1663
   ECO round 1     67559  34241  32090  23498  21974

Its passes took 28, 29, 17, 30 and 36 minutes on 12 threads, with a peak
of 24.7 GB, so the remaining nine would not have ended within the period.
The run was stopped in its sixth pass, before it wrote a database. The
round's setting that build/bvh_builder's ECO lacked is the slew repair to
290 ps instead of the Liberty limit of 320 ps: it inserted 802 buffers in
1,230 nets and resized 212 cells, against 427 buffers there, beside 323
hold buffers. The router writes no report of the ECO's passes, so where
the markers lie is not known. A trial of the same round with slew repaired
to 320 ps and a marker report for each pass (build/dev_r1_320, scripts of
5cd3587 with the report switch added) was started at the end of the
period. Its repair added 784 cells and touched 4,703 nets, against 1,142
and 5,966; its route's log and reports are to be read in the next period.

A copy of the 290 ps round with the router left out wrote its placement,
which was compared with the first route's (build/dev_r1_320/newcells_290.txt)::

   added 1142 moved 1823 removed 0
   added by name [('wire', 697), ('hold', 323), ('load_slew', 105), ...]
   pass-0 markers 39076 bins 1177 hot bins (>=40) 347 markers in hot 28330
   added cells in hot bins 591 of 1142
   added cells in the spine (y < 60.48) 974

974 of the 1,142 added cells stand in the spine, and 591 in the 5.4 um
bins that held 40 or more of the first route's first-pass markers (347 of
1,177 bins, with 28,330 of its 39,076 listed markers). The repair's wire
buffers thus land where the router was already short of room.
