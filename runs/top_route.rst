Top, clock tree to detailed route
=================================

This was the first run of the top from placement on, on the routed lane's
final views (runs/lane_route.rst), with the lane's abstract and views held
so that make did not rebuild the lane:

.. code-block:: text

   make top-place THREADS=3
   make -o build/bvh_lane/bvh_lane.lef -o build/bvh_lane/bvh_lane_place_slow.lib \
     -o build/bvh_lane/bvh_lane_place_fast.lib -o build/bvh_lane/stamps/views_final.done \
     -o build/bvh_lane/6_final.gds top-gds top-views THREADS=10

Placement, the clock tree and the first global route ran with the scripts
and constraints of commit 0a2c96e, and global route again at f4879ce
(below). Placement gave 50,239 cells and +35.8 ps of setup at SS.

Clock tree
----------

The tree script was reworked after runs/top_clock_tree.rst. Placement pulls
a clock gate towards its enable logic, up to 280 um from its registers, and
an ICGx1 there drove its subtree's root with 450 ps of slew. Each gate is now
an ICGx4 and is split into copies of at most 32 registers, each placed beside
its own group (444 copies). The lanes' branch is a chain of BUFx16f repeaters
every 150 um along the spine, and those to lanes 4 and 5 climb the channel
between lanes 1 and 2. Early leaves get delay buffers until the top's flops
fall in a 60 ps window below the tree's late end, and the tree is legalised
before timing repair:

.. code-block:: text

   cts: lane insertion delay at slow 373.3 to 499.0 ps
   cts: clock gates are ICGx4_ASAP7_75t_R, 42 moved beside their registers, 444 copies for groups of at most 32
   cts: 1419 delay buffers ahead of early leaves
   cts: tree legalised, flops at 783.6 ps against the lanes' flops at 810.9 ps

After repair at both corners the tree stage gives -1.2 ps setup at SS and
+7.8 ps hold at FF, with 60,596 cells. On interim lane views the previous
script had given -691.7 ps and -49.3 ps.

Global route
------------

The nets between the spine and the north-west strip (1,201 of them) cross
the lane row. They are held to M4 to M7 while routed, and M5 is cut back in
the west channels, so that their vertical runs go over lanes 0 and 1 on M7.
Global routing has no overflow, and M7 now carries 3.7% of its tracks
against 0.27% at placement.

The routed clock reaches the top's flops about 100 ps later than the tree
estimated, on M4 to M7 rather than the M6 that the tree's wire model
assumes, and the spread grows. The first run of this stage repaired setup
from -407.1 ps to -42.0 ps and then began hold repair on 3,123 endpoints:

.. code-block:: text

   clk      flops (slow)  min 793.1 mean 880.2 max 1107.6 ps
   [INFO RSZ-0046] Found 3123 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -157.462 | -103173.492 | u_upper_builder.u_node_memory.u_ram/we_in

Hold repair had not reported its next iteration after 35 minutes and was
stopped. To carry the top to GDS in this pass, hold repair is left out at
global route and in the ECO (``TOP_GRT_HOLD_REPAIR=0``,
``ECO_HOLD_REPAIR=0``), and the hold misses stand for sign-off to list. The
cure lies in the tree stage, whose clock wire model must match the layers
the clock is routed on, so that the top's flops and the lanes' flops keep
their balance after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Slew violations
     - Cells
   * - placement
     - +35.8 / 0
     - 
     - 
     - 50,239
   * - clock tree, before repair
     - -374.2 / -17,131
     - -132.8 / -108,920
     - 576
     - 54,354
   * - clock tree
     - -1.2 / -1.2
     - +7.8 / 0
     - 4
     - 60,596
   * - global route, before repair
     - -407.1 / -20,851
     - -200.6 / -180,352
     - 1,962
     - 60,596
   * - global route, no hold repair
     - -33.5 / -64.1
     - -154.8 / -101,074
     - 187
     - 61,917

An early sign-off run on the global-routed database (``signoff run
signoff/bvh_builder.toml --early build/bvh_builder/5_1_grt.odb``) passes
lock, placement (taps for 61,917 of 61,917 cells), exceptions, constrained
and sdc, so the reset bounds that now count clock latency are accepted
there, with ideal clocks.

Detailed route
--------------

Detailed routing (ten threads) spent 62 minutes on its first pass and left
51,968 markers, three times the lane's first pass:

.. code-block:: text

   Number of violations = 51968
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing     1168      0   1310      0   3729      0   2328
   Short             2520     97   5243    255   2083     44   2640
   eolKeepOut           0      0   8013      0   2574      0   3816

The top still routes signals from M1, as the lane did before its trial
showed M1 shorts and M2 end-of-line markers beside the cells' pins
(runs/lane_back_end_trial.rst). The lane now routes signals on M2 to M6 and
converged, so the top's signals now start on M2 too, in global route,
detailed route and the ECO (commit 51734f1). The second pass was stopped
and global route started again on that setting. The ECO, GDS, views and
the top's full sign-off were not reached.

Global route on M2 to M7
------------------------

Global route with signals from M2 (commit 51734f1, fourteen threads) needed
all 30 extra iterations to clear its overflow, against 16 before, and ended
with none. Before repair it missed setup by 2,290.2 ps, on the load bus to
lanes 4 and 5, whose wires had found long detours, and 2,010 pins were over
the slew limit:

.. code-block:: text

   u_lane5/ld_data[330] (bvh_lane)      1688.6 3978.8 -2290.2 (VIOLATED)
   u_lane4/ld_data[330] (bvh_lane)      1718.7 3933.8 -2215.1 (VIOLATED)
   u_lane5/ld_data[321] (bvh_lane)      1677.0 3358.0 -1681.0 (VIOLATED)

After repair, setup missed by 138.9 ps (TNS -664.7 ps) between two of the
top's own flops, and by up to 69.2 ps into lane 5, with hold at -159.0 ps
(still without hold repair), 174 pins over the slew limit and 62,163 cells.
That is worse than the run with M1 open (-33.5 ps), so before the top's
detailed route is run again the wires of the load bus to lanes 4 and 5 need
reading in the congestion map, since M1 had carried about 52,000 of the
global router's units of demand in the run before. Detailed routing was
started on this database and stopped at the end of the session.

Detailed route on M2 to M7
--------------------------

Detailed routing of that global route (scripts 51734f1, ten threads, the
lane's views of 1597752) ran three passes and was stopped in its fourth,
since it had stopped converging:

.. code-block:: text

   pass 0: 50,759 markers after 53:51
   pass 1: 14,564 markers after 75:06
   pass 2: 13,386 markers after 58:46
   pass 3: 12,959 markers at 10% when stopped

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    962      0    631      0    174      0    181      0
   EOL                  0   1782      0    850      0    769      0     65      0     37      0      1
   Metal Spacing       64   1494      0   4236      0   2383      0    233      0     99      0     56
   Recheck             18   4219      0   3079      0   1592      0    345      0     90      0     11
   Short                0   5442    331   2425     45   2681     51    238     26    605     10    208
   eolKeepOut           0   7995      0   3012      0   3876      0    273      0    164      0      6

The table is the first pass's. The lane, on the same platform with a
quarter of each layer held back in global route, went from 15,133 to 2,324
in its second pass. The top's global route held back a tenth, and its M5
straps stand at 5.4 um, against the lane's 10.368 um, so each M2 rail
meets a via stack twice as often. The markers' places were not read, since
the router writes its report only at the end. The top's cells are not
denser than the lane's: in 10 um bins of the global-routed top, the
densest hold 73% of cell area and 23 pins per square micron, where the
lane's densest hold 77% and 27. A quarter held back was then tried in
global route (below) and did not clear its overflow. The database would
in any case have been built again on the next lane views.
Clock wire model
----------------

The tree stage estimates clock wires with one per-unit resistance and
capacitance. To find the figures that match routing, the tree-stage
database of this run (``build/bvh_builder/4_cts.odb``, scripts 0a2c96e, on
the routed lane's final views) was timed again with placement parasitics
under several clock wire models, in a session of its own with one thread
(a probe script, not part of the flow). Arrivals are the clock's mean at
the top's flops, taken midway between early and late:

.. list-table::
   :header-rows: 1

   * - Clock wire model
     - Flops at SS, min / mean / max (ps)
     - Flops at FF, min / mean / max (ps)
     - Hold WNS at FF (ps)
   * - M6 (the tree's setting)
     - 730.9 / 781.0 / 945.7
     - 452.5 / 482.5 / 604.0
     - -2.0
   * - M5
     - 765.5 / 821.9 / 1015.2
     - 481.9 / 522.7 / 671.6
     - -68.3
   * - M4
     - 788.8 / 851.1 / 1057.1
     - 497.7 / 543.1 / 708.8
     - -100.9
   * - M3
     - 815.6 / 892.8 / 1140.0
     - 528.1 / 596.0 / 847.5
     - -211.6
   * - mean of M3 and M4 (0.0283 kohm/um, 0.172 fF/um)
     - 801.0 / 870.3 / 1099.6
     - 510.9 / 567.4 / 781.9
     - -161.8
   * - global route on M2 to M7 (51734f1), for comparison
     - 819.5 / 879.1 / 1090.2
     - 515.9 / 570.0 / 779.4
     - -159.0

The mean of M3's and M4's figures gives global route's arrivals within
20 ps at both corners and its hold within 3 ps, where M6's figures put the
flops 98 ps early. The tree script now uses those figures, so that the
delay buffers it adds and the lanes' branch delay balance against the
arrivals that routing gives, and hold repair is turned on again at global
route and in the ECO. Neither has been run through routing yet.

Second lane's views, new clock model, a quarter held back
---------------------------------------------------------

The top was built again from its floorplan on the second lane's final
views (runs/lane_second_pass.rst), in a folder of its own, with the clock
wire model above, hold repair on at global route, and a quarter of M2 to
M7 held back in global route rather than a tenth (scripts fc113ee and that
one setting; nine threads):

.. code-block:: text

   make -o build/bvh_lane/bvh_lane.lef ... top-grt THREADS=9     (build/bvh_lane linked to the second lane)

   place: 50,225 cells, no setup violation
   cts: lane insertion delay at slow 355.8 to 480.7 ps
   cts: leaf round 0, flops 732.6 to 1042.4 ps, 95th percentile 920.0 ps
   cts: 3755 delay buffers ahead of early leaves
   cts: tree legalised, flops at 927.7 ps against the lanes' flops at 921.2 ps
   tree stage: setup +12.4 ps, hold -4.2 ps (TNS -6.4 ps), 65,817 cells

With the clock model that matches routing, the tree sees the top's flops
spread from 733 to 1,042 ps before its delay buffers, and it adds 3,755
of them (1,419 with M6's figures), so the tree stage has 5,221 more cells
than before. Global route then did not clear its overflow in 30 extra
iterations; the router took the non-default rule off clock nets and began
again, three times (13 nets: the root, the lane skids' gated clocks for
lanes 4 and 5, gate copies in the north load path and in the merge pair of
lanes 4 and 5, and delay-buffer nets), and the run was stopped after 80
minutes. The two changes were made together, so global route was run once more
on the same tree-stage database with a tenth held back (fourteen threads,
scripts e596f3f). It did not clear its overflow in 30 extra iterations
either, took the rule off another gate copy's clock net
(``clknet_0_u_load_east1.u_gate.u_icg_copy2_gclk``) and began again, and
was stopped after 20 minutes. The overflow therefore comes with the new
tree and its 3,755 delay buffers, not with the held-back share. The share
stays at a tenth, and the clock model and hold repair stay. The next top
run needs the congestion map read around those clock nets, and a tree that
spreads the flops less before its delay buffers, so that it needs far
fewer of them.

Channels kept free and a tree with fewer delay buffers
------------------------------------------------------

Global route of the previous build was read again with its congestion
allowed (three extra iterations, a probe on the tree-stage database). Of
9,625 overflowed gcells, 9,590 lay over lane 3, on horizontal edges where no
layer is free: 54 nets of repair buffers ran from a flop placed in the
channel between lanes 2 and 3 straight over the lane to the upper builder
on its east side, and two branches of the register tree did the same. The
14 clock nets whose non-default rule the router took off were bystanders.
A second probe, on the tree stage before its leaf delays, showed where
those delays came from: the tree builder takes the clock gates for macros
and balances their clock pins against the ungated registers, so the gated
flops came 69 ps before the ungated ones (818 against 886 ps at slow), and
delaying each early leaf to the 95th percentile took 3,755 buffers.

The top was built again from its floorplan in build/top_v2 on the second
lane's views, with these changes (commit 51a9c97):

- soft placement blockages over the channels between the lanes and the
  margins west of each lane row, so that no logic is placed there; with
  hard ones the legaliser found no site for repair buffers over lanes 0
  and 1 (DPL-0036), and no net then crosses a lane sideways;
- a tree net whose driver and loads stand on either side of a lane is
  taken round the lane's south edge by a buffer at each lower corner
  (the two branches east of lane 3), after a first legalisation of the
  tree;
- the gates' tree is delayed where it parts from the registers' tree, by
  the difference of the two means (two to seven buffers);
- leaf delays aim at the first round's median, with counts rounded down:
  aiming at the 95th percentile, which moved up each round, took 4,492
  buffers and, with the branches round lane 3, 7,347;
- the tree builder's non-default rule on the root only (1,318 nets with a
  rule, against 4,578);
- M5 supply pairs every 10.8 um, near the lane's 10.368 um, against 5.4 um.

.. code-block:: text

   place: 6 channels beside the lanes kept free of logic
   cts: clknet_4_12_0_clk_regs taken round the south edge of u_lane3 to 1 loads
   cts: clknet_4_13_0_clk_regs taken round the south edge of u_lane3 to 1 loads
   cts: 2 delay buffers ahead of the gates' tree, 0 ahead of the registers' tree
   cts: leaf round 0, flops 824.4 to 1210.7 ps, 95th percentile 1132.1 ps
   cts: 170 delay buffers ahead of early leaves
   cts: tree legalised, flops at 992.8 ps against the lanes' flops at 962.1 ps
   tree stage: setup -112.4 ps (TNS -8,933 ps), hold -136.2 ps, 254 slew misses, 67,997 cells

Global route cleared its overflow in 13 extra iterations (it had not in 30
before). Before repair it missed setup by 523.8 ps on the load bus to lane
5, with 1,653 pins over the slew limit, and the routed clock reached the
top's flops at 942.6 ps on average, 47 ps before the tree's estimate.
Repair then took setup to -201.9 ps and hold repair (1,585 endpoints, 25
minutes, 1,071 buffers) took hold from -140.4 ps to -60.3 ps; after the
last incremental route the stage stands at:

.. list-table::
   :header-rows: 1

   * - Stage (build/top_v2, scripts 51a9c97)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Slew violations
     - Cells
   * - clock tree
     - -112.4 / -8,933
     - -136.2 / -2,043
     - 254
     - 67,997
   * - global route, before repair
     - -523.8 / -368,736
     - -158.4 / -51,223
     - 1,653
     - 67,997
   * - global route
     - -180.3 / -31,594
     - -46.8 / -95.3
     - 244
     - 70,881

The stage took 57 minutes on eight threads, 25 of them in hold repair. The
worst setup path runs from the reset synchroniser (``_62461_``) to lane 4's
``rst_n``: the synchroniser hangs on a leaf of the register tree that the
clock reaches at 1,107.7 ps, against 942.4 ps on average, and the reset
then crosses 650 ps of repeaters to lane 4. Clock gates of the input port
and the upper skid follow at -176.6 ps, their enables launched from late
leaves. The tree stage's spread (flops from 917.9 to 1,209.0 ps at slow,
with only the leaves below the median delayed) is the common cause. Of the
840 flops that the tree reaches after 1,100 ps, 555 are ungated registers
east of lane 3, fed through the branches taken round it, and 277 are gated
ones in the spine between x = 200 and 400 um (a probe that timed the
tree-stage database again). The next tree should clock the reset
synchronisers from near the root and bring those late leaves earlier,
rather than delay the rest.
Detailed routing was started on this database (ten threads). Its first
pass took 46 minutes and left 44,014 markers, against 50,759 after 54
minutes on the build of 51734f1, and its second pass left 10,592 after 64
minutes, against 14,564 after 75. The run was stopped during its third
pass at the end of the session; the markers' places were not read.

Tree trials after global route
------------------------------

Two changes to the tree were then judged at the tree stage alone, on the
same placement, in a trial folder (build/top_v3, two threads), while the
detailed route ran:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Flops at slow, min / mean / max (ps)
     - Flops after 1,100 ps
     - Cells
   * - 51a9c97 (build/top_v2)
     - -112.4 / -8,933
     - -136.2
     - 917.9 / 989.4 / 1,209.0
     - 840
     - 67,997
   * - reset synchronisers 150 ps ahead of the mean (5c0d961)
     - -50.1 / -334
     - -136.2
     - 
     - 
     - 68,050
   * - and the branches east of lane 3 on a chain of their own (830fe53)
     - -51.4 / -357
     - -137.9
     - 822.8 / 959.0 / 1,182.6
     - 96
     - 66,719

The reset synchronisers move to the nearest tree net that the clock
reaches 150 ps ahead of the flops' mean (from 1,018.6 and 1,013.9 ps to
873.5 and 852.4 ps), which removes the reset paths to the lanes from the
setup misses. The two branches east of lane 3 are then fed by a repeated
chain from the clk port along the spine, delayed at its root (32 delay
buffers each) to the arrival of the branch they replace; the registers
east of the lane end at 1,067 ps rather than 1,209 ps. The worst hold
misses at the tree stage are between registers of the top's own logic and
were not read further. Neither tree has been routed yet.

The landed tree at global route
-------------------------------

The top was then built again from its floorplan in build/top_v3 with the
landed scripts (commit 5c3c8e5, both tree changes above) on the second
lane's views, eight threads, through global route:

.. list-table::
   :header-rows: 1

   * - Stage (build/top_v3, scripts 5c3c8e5)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Slew violations
     - Cells
   * - clock tree
     - -51.4 / -357
     - -137.9 / -1,761
     - 192
     - 66,719
   * - global route, before repair
     - -722.7 / -211,499
     - -161.3 / -92,804
     - 2,319
     - 66,719
   * - global route
     - -135.3 / -21,651
     - -27.2 / -1,394
     - 361
     - 70,633

Global route cleared its overflow in 13 extra iterations again; the stage
took 76 minutes (4,576 s). Against build/top_v2 it ends 45 ps better in
setup and 19.6 ps better in hold, with 117 more slew misses. The routed
clock reaches the top's flops between 812.8 and 1,203.7 ps at slow (mean
967.4 ps). The worst setup paths all end at lane inputs: a flop under a
copy of the north load port's clock gate (``_68708_``, clocked at
1,063 ps) drives lane 5's ``ld_data[376]`` through nine repeaters, two of
which take 138 and 153 ps, and the lane pin sees a slew of 525 ps, at
which the lane's view asks 212.9 ps of setup. The worst slew misses are
at the inputs of repeaters that repair_design placed on nets crossing
the lane rows (``wire36475/A`` at 1,000 ps, ``wire36345/A`` at 766 ps).
Both point at long nets over the lanes without room for repeaters under
them; where those nets run and on which layers was not read in this run.
The worst path, the stage's summary and congestion, and the worst slew
pins are excerpted in runs/reports/top_v3_grt.txt. Detailed routing was
started on this database at once (eight threads),
since no other change was ready to judge and a full pass to GDS and
sign-off was the aim.

Where the slow crossing nets run (probe on build/top_v3)
-------------------------------------------------------

A probe read the global route's guides of the worst slew nets. Lane
rows stand at y = 60.5 to 267.8 um and 337.0 to 544.3 um, and the lane's
abstract blocks M1 to M6 over its whole outline, so over a lane only M7 is
free. ``net38908`` (``wire38919/Y`` at 99.2, 58.2 um to ``wire36475/A`` at
96.6, 270.9 um) runs along the channel between lanes 0 and 1 on M3 at
x = 171 um for 207 um, and ``net38845`` up the west margin on M3 at
x = 4 um for 166 um; M3 is the most resistive of the routing layers, and
the receivers see 1,000 and 766 ps. The grt stage marks nets that run at
least 40 um up the west part of the lane row as clock nets while it routes,
which holds them to M4 to M7 (a sample of 50 such nets has no M3 wire), and
both nets existed at the tree stage with pins that meet that rule. The
probe also found ``net51773``, made by global route's repair from a marked
net, still typed CLOCK in the stage's database: repair copies the type to
the new half, and the stage sets back only the nets that it marked.

A trial in build/top_v4 (tree-stage database of build/top_v3, six
threads) marked crossing nets again after each repair, before each
incremental route. It found none to mark after either repair and
reproduced build/top_v3's figures exactly (-135.3 ps setup, -27.2 ps hold,
361 slew misses, 70,633 cells), so the change was not kept. A second probe
(the stage's script with reports of the two nets' guides, on the same
tree-stage database, stopped after the first repair) then showed both nets
marked and typed CLOCK before routing, routed on M4 to M7 by the first
global route (``net38908``: 234 um on M7, 159 on M6, 25 on M5) and still
on M4 to M7 after repair_design and its incremental route, split by a new
buffer. Their M3 routes therefore come later in the stage, in the timing
and hold repairs or the incremental route after them; the stage's own log
shows repair_timing removing 56 buffers there, which would join the split
net again. That last step was not probed.

Detailed route of build/top_v3
------------------------------

Detailed routing of build/top_v3's global route (eight threads, beside the
lane's ECO and sign-off and the trials above; 17.8 GB at its peak):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 49,743
     - 51
   * - 1
     - 12,703
     - 62
   * - 2
     - 11,468
     - 38
   * - 3
     - 1,798
     - 34
   * - 4
     - 504
     - 15
   * - 5 to 8
     - 299, 216, 156, 92
     - 11, 6, 11, 9
   * - 9 to 12
     - 58, 29, 15, 15
     - 24, 10, 2, 5

The fourteenth pass (pass 13) cleared the last 15 markers: the route
ended with no marker after 18,049 s (5 h 1 min, 18.2 GB at its peak).

The routed database was then taken through the final stage with the ECO
left out (``TOP_ECO=0``, since a top ECO of an hour or more did not fit the
session) on the third lane's views, and streamed to GDS with the third
lane's layout, by a script that waited for the route (the commands are
``make -o build/top_v3/5_route.odb top-gds TOP_ECO=0 ...`` with the lane
views of build/lane_v2; fill 6.6 minutes and 7.0 GB, timing 1.6 minutes,
GDS 50 s):

.. list-table::
   :header-rows: 1

   * - Final database (build/top_v3, no ECO)
     - Value
   * - setup WNS / TNS at SS
     - -219.7 / -38,147 ps
   * - hold WNS / TNS at FF
     - -55.9 / -4,168 ps
   * - slew violations
     - 1,778
   * - top registers' clock arrival at SS
     - 776.3 to 1,135.3 ps, mean 943.5 ps (13,115 registers)
   * - lanes' clk pins at SS / FF
     - 431.1 to 545.1 ps / 296.2 to 353.7 ps
   * - SRAMs' clk pins at SS
     - 1,068.4 and 1,110.9 ps
   * - cells (no fill, taps)
     - 70,633
   * - utilisation
     - 47.7% of the core, 66.0% of the core less the notch
   * - signal nets with wires on M7
     - 2,162 of 73,005
   * - GDS
     - 5,248,576 instances

Setup and hold are worse than at global route (-135.3 and -27.2 ps) and
slew misses five times as many, on the extracted wires and with no ECO.
The worst setup path has the same shape as at global route: a flop under
a copy of the north load port's clock gate drives lane 5's
``ld_data[193]`` through repeaters of 288 and 168 ps, and the lane pin sees
442 ps of slew (excerpt: runs/reports/top_v3_final.txt). The worst hold
miss at FF runs from the ``scan_in[6]`` port.
The supply check of the final stage reports PSM-0025 for VDD and VSS (no
terminals: the top's supplies come from its bumps, which the flow's
database does not hold as pins). The full sign-off of this GDS with the
third lane (``signoff run signoff/bvh_builder.toml -D top=build/top_v3
-D lane=build/lane_v2``) was started at the end of the session; its
verdict is not in this record. Its first checks failed structure (30
constant outputs from ``out_index[17]`` up, not listed under [[allow]]),
equiv (24 of 3,696 macro inputs differ from the synthesised netlist: the
lanes' ``scan_in`` pins, which scan stitching connects after synthesis)
and crossings (76 crossings between clk and ring_clk registers with no
[[crossing]] entry, such as ``_60197_`` to ``_60119_``: the entries name
``u_config.*`` registers, and the top's synthesised netlist already
names its registers by number, as ``DFFHQNx1_ASAP7_75t_R _60197_``), and
rtl (``out_valid`` and the next states of 4,147 of 7,401 registers differ
from the RTL, and 6,385 registers of the RTL have no partner in the
netlist, which points at the same numbered names; not read further). Layout picture of the final
database: doc/images/top_routed.png.

The probe of the grt stage was carried one step further on the same
database: after repair_timing, before any later incremental route,
``net38908`` lay on M2 and M3 (216 um on M3) and ``net38845`` had 169 um on
M3, while both were still typed CLOCK. So the nets leave the clock layer range
inside repair_timing, which routes again the nets that it edits (it
removed 56 buffers there, which joins split nets again); how it picks
their layers was not read.
Keeping repair_timing off the marked nets, or routing them again with
their range after it, is the next thing to try; neither was run.
