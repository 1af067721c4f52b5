Lane timing views against flat timing
=====================================

The top times each lane by the Liberty views that flow/lane/views.tcl writes from the routed lane, one
corner a session. With the views of build/lane_v2, the top's sign-off of build/top_v3 gave -218.8 ps of
setup at SS, where flat timing of the same netlists and parasitics gives -370.2 ps. The record "Flat
timing against the top's sign-off" traced the gap to the view session: each check was one number for
the 14 to 17 ps slew of the view SDC's BUFx4, write_timing_model set the lane's derates aside, the
clock-to-output tables kept the SDC's 10 fF load, and the clock port had an ideal edge.

Fix
---

The views were written again into build/lane_v2b, which links every other file of build/lane_v2,
with the environment of ``make lane-views-final`` (``LANE_DIR=build/lane_v2b LANE_VIEW_SOURCE=final``,
three threads). constraints/bvh_lane.flow.sdc is unchanged, since the routed database was built with
it. views.tcl now does the following for the routed views:

- It reads the lane's SDC without the driving cell, the output load and the port delays.
- The clock port is given the median slew at the six lane clock pins of build/top_v3: 24 ps at SS,
  17 ps at TT and 13 ps at FF.
- Every data input is timed at seven slews, from an eighth to eight times its limit, with the
  lane's derates on. Each setup and hold check becomes a table over the input's slew
  (``constrained_pin_transition``), and the limit is written as ``max_transition`` on every data
  input pin.
- The derated checks are measured from the inputs' slacks, with a delay of 0 against ``clk`` on
  every input. A check's model value plus its input's slack is then one constant, the period less the
  setup uncertainty (1141.000 ps) or the negated hold uncertainty (-8.000 ps). The script finds the
  constant against write_timing_model's own value at every check and stops if any check is more than
  0.1 ps off. Every check of the three corners was within that, and a trial session at SS found
  all 2,092 within 0.001 ps.

The limit is 80 ps at SS, the value proposed in the earlier record. On build/top_v3, 1,172 of the 3,144
lane data pins already get 80 ps or less at SS, and repair_design meets it over about 140 um with two
buffers (below). Since the checks now follow the slew, the limit is an electrical bar and no longer
sets the model's accuracy. The FF and TT limits scale it as the top's own crossing nets scale. The 1,102 lane
pins at 50 to 120 ps at SS get a median of 0.50 of that slew at FF and 0.67 at TT, so the limits are
40 ps and 54 ps.

The check was seen to fail once, on a copy of views.tcl that leaves the derates on while it measures
the slacks that it compares with the model:

.. code-block:: text

   views: bvh_lane_slow, setup margins 1141.000 ps and hold margins -8.000 ps less each input's slack
   Error: views_with_derates.tcl, 159 views: the min check at cfg_enable (fall) is 209.99948 ps in the
   model, -2.449 ps off its input's slack

The check at lane 5's ``ld_data[193]``, before and after:

.. code-block:: text

   build/lane_v2:   values("-228.12709");
   build/lane_v2b:  max_transition : 80.00000;
                    values("-214.82336, -211.18640, -203.81469, -187.60668, -155.98462, -112.41723, -25.79260");

Slew limit on a macro pin
-------------------------

A small design (one BUFx2 driving ``ld_data[0]`` of a lane about 140 um away, SS, placement
parasitics) was run in OpenROAD 26Q2 with each slow view, from scratch scripts that are not kept.
The same netlist with 20 fF on the net was run in sta 3.1.0. In both tools the limit is reported at the lane pin, and repair_design buffers the
net for it. The driver's own slew (203 ps) is within its 320 ps limit.

.. list-table::
   :header-rows: 1

   * - Tool and check
     - build/lane_v2 views
     - build/lane_v2b views
   * - OpenROAD, ``report_check_types -max_slew``
     - no violation
     - ``u_lane/ld_data[0]  80.0  259.0 -179.0 (VIOLATED)``
   * - OpenROAD, ``repair_design``
     - no buffer, 259.0 ps at the pin
     - 2 buffers, 31.8 ps at the pin
   * - sta, ``report_check_types -max_slew``
     - no violation
     - ``u_lane/ld_data[0]  80.0  151.9  -71.9 (VIOLATED)``

Results
-------

The top was timed as its sign-off times it (OpenROAD on ``final.odb`` of build/signoff/bvh_builder,
its Liberty list with the lane view swapped, the corner's SPEF read before and after the committed
SDC), in func mode. Flat timing is the session of scripts/flat_timing.tcl with the SDC that the top's
sign-off wrote, on build/signoff/bvh_lane and build/signoff/bvh_builder, run from a scratch copy that
also writes the slack at every lane pin. TT is not one of the corners of ``make flat-timing`` and was
run the same way. Worst slacks in ps:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Flat
     - Top, lane_v2 views
     - Top, lane_v2b views
   * - SS setup
     - -370.2
     - -218.8
     - -367.6
   * - SS hold
     - -11.1
     - -11.1
     - -11.1
   * - FF setup
     - 6.6
     - 75.1
     - 7.8
   * - FF hold
     - -55.9
     - -55.9
     - -55.9
   * - TT setup
     - -120.4
     - -26.1
     - -118.6
   * - TT hold
     - -29.2
     - -29.2
     - -29.2

The worst hold paths at every corner are the top's own and did not change. At SS the top now counts
1,424 failing setup endpoints against 1,068, since 697 lane pins fail instead of 341. The five worst
flat setup paths at SS, at lane 5's load port, in ps:

.. list-table::
   :header-rows: 1

   * - Pin of ``u_lane5``
     - Slew at the pin
     - Flat
     - Top, lane_v2
     - Top, lane_v2b
     - Top less flat, lane_v2b
   * - ``ld_data[193]``
     - 442
     - -370.2
     - -218.8
     - -367.6
     - 2.6
   * - ``ld_data[251]``
     - 448
     - -348.9
     - -196.2
     - -346.1
     - 2.8
   * - ``ld_data[249]``
     - 455
     - -331.0
     - -176.8
     - -328.4
     - 2.6
   * - ``ld_data[404]``
     - 338
     - -327.1
     - -204.2
     - -324.4
     - 2.7
   * - ``ld_data[452]``
     - 463
     - -326.9
     - -170.7
     - -324.3
     - 2.6

.. code-block:: text

   lane_v2:    442.0  103.1 2016.9 ^ u_lane5/ld_data[193] (bvh_lane)
                     228.1 1798.1   library setup time
                           -218.8   slack (VIOLATED)
   lane_v2b:   442.0  103.1 2016.9 ^ u_lane5/ld_data[193] (bvh_lane)
                      79.4 1649.4   library setup time
                           -367.6   slack (VIOLATED)

Every lane data pin was compared as well: the top's slack at the pin against the flat slack at the
lane's loads on the same net. Pins within 10 ps of flat timing, of 3,132 (3,120 for SS hold):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - lane_v2 views
     - lane_v2b views
   * - SS setup
     - 1
     - 3,120
   * - SS hold
     - 374
     - 3,097
   * - FF setup
     - 1
     - 3,119
   * - FF hold
     - 729
     - 3,108
   * - TT setup
     - 1
     - 3,120
   * - TT hold
     - 434
     - 3,108

The pins outside 10 ps are ``scan_in``, ``rst_n`` and ``nd_ready``, where the top is pessimistic by
19 to 128 ps on paths that keep 126 ps or more of slack. With the new views, 1,999 of the lane data
pins miss their limit at SS, 2,002 at TT and 2,077 at FF on build/top_v3. The top's sign-off will
report these as slew violations until its repair meets them.

At FF the lane outputs still differ. Without the load, ``nd_valid``'s clock-to-output arc is 10.8 ps
shorter at FF, but each arc holds the late arrival, which the top also uses for hold. At the 679 top
endpoints that a lane output reaches within 30 ps of failing hold, the top is 2.1 to 12.1 ps
optimistic (median 10.4 ps), and 76 of them fail against 286 in flat timing:

.. list-table::
   :header-rows: 1

   * - Endpoint (FF hold)
     - Start
     - Flat
     - Top, lane_v2
     - Top, lane_v2b
   * - ``g_rebase[2]...u_spare_gate.u_icg/ENA``
     - ``u_lane2/nd_valid``
     - -43.0
     - -24.1
     - -33.1
   * - ``g_rebase[2]...u_spare_gate.u_icg_copy1/ENA``
     - ``u_lane2/nd_valid``
     - -37.2
     - -18.3
     - -27.4
   * - ``_64443_/D``
     - ``u_lane0/nd_data[84]``
     - -27.4
     - -7.5
     - -17.2
   * - ``_64442_/D``
     - ``u_lane0/nd_data[83]``
     - -26.7
     - -7.6
     - -17.0
   * - ``_65499_/D``
     - ``u_lane2/nd_data[100]``
     - -24.8
     - -5.1
     - -14.4

Not done and not checked
------------------------

- Hold from the early clock-to-output was not written here. write_timing_model gives only the late
  arrival, one NLDM arc serves both checks, and sign-off reads one Liberty file per corner, so the
  top's hold on lane outputs at FF was optimistic by up to 12.1 ps. Each output has since had a second
  arc from its earliest arrival (Earliest arcs, below).
- The clock pin has one slew per corner and no ``max_transition``. On build/top_v3 the lane clock pins
  see 13.6 to 28.5 ps at SS. The checks take no related-pin slew axis.
- The cause of the differences at ``scan_in``, ``rst_n`` and ``nd_ready`` was not examined.
- Only func mode was timed. The top's sign-off and the lane's sign-off were not run with these views,
  and no file that points at build/lane_v2 was changed.
- The placed views (``bvh_lane_place_*``) are written as before.

Earliest arcs
-------------

write_timing_model keeps only the latest clock-to-output arrival. The earliest is about 5% sooner
even with no derate, because the kit's min analysis takes the low end of each pin's capacitance
range (``nd_data[181]`` at FF on a lane after its tree stage: 216.2 ps earliest, 227.0 ps latest).
OCV is not the cause, since the top derates the whole arc as flat timing derates each element, and
neither are the edges or the registers, since each edge has its own table and each ``nd_data``
output comes from one register.

Two plain ``rising_edge`` groups on one pin are merged by the timer, both edges taking the first
group's tables. With a distinct ``sdf_cond`` on one of them, min analysis takes the smaller arc and
max analysis the larger, at both corners and with derates; this was tried in sta and in openroad on
a hand-written Liberty. The routed views now copy each output's group with its delays moved to the
earliest arrival and the label ``sdf_cond : "early"``. The latest table, read at the pin's own
load, must give the measured latest arrival within 0.1 ps, or the view is not written.

``make views-lane-lib`` times each model in a wrapper against flat timing of the lane's netlist and
SPEF with the same derates and clock slews. On the routed lane before its ECO (the lane of this
period's rebuild, 5_route.odb with its extracted SPEF), the largest differences (model less flat)
were:

.. list-table::
   :header-rows: 1

   * - Check
     - Views with one arc
     - Views with both arcs
   * - output hold at FF (earliest)
     - +10.4 (all 452 outputs over 5 ps)
     - -3.1
   * - output hold at SS (earliest)
     - +23.5
     - -3.7
   * - output setup at SS (latest)
     - +4.0
     - +4.0
   * - input checks at FF and SS
     - within 3.7
     - within 3.7

The check passes at SS, TT and FF (every port within 5 ps), and ``make views-lane-lib-bad``, which
deletes the labels so that the two arcs merge into the latest, is rejected on 449 outputs. A design
that writes SDF from these views would carry ``COND early``, which names no signal; the project
writes none.

The builder's views on a routed top
-----------------------------------

The builder's Liberty views had only been checked on a placed top. Written
by flow/top/views.tcl from build/bvh_builder's final database and wires
(in a folder of their own, with the lane views of build/bvh_lane) and read
by ``make views-lib`` against flat timing of both netlists, they missed at
every corner, 18 port slacks in all outside 5 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup, before
     - input hold, before
     - input setup, after
     - input hold, after
   * - SS
     - 6 over, -23.5 ps (``test_mode`` fall)
     - 4 over, +15.7 ps (``ring_rst_n`` rise)
     - 0 over, +3.8 ps (``scan_en``)
     - 0 over, -0.3 ps (``rst_n``)
   * - TT
     - 3 over, -10.6 ps (``ring_rst_n``)
     - 2 over, +9.8 ps (``ring_rst_n``)
     - 0 over, +2.5 ps
     - 0 over, -0.4 ps
   * - FF
     - 3 over, -6.5 ps (``ring_rst_n``)
     - 2 over, +6.0 ps (``ring_rst_n``)
     - 0 over, +1.4 ps
     - 0 over, -0.5 ps

Output arcs were within 2 ps at every corner before and after. Two causes
were found. ``ring_rst_n`` (17 fF) and ``ring_capture`` (10 fF) reach their
first buffer over a long routed wire. The views had been measured with the
driving cell's slew alone at the pin, while a chip lumps the pin's whole
capacitance on its driver, so the model's hold check on ``ring_rst_n`` was
15.7 ps optimistic at SS. Inputs are now timed with the SDC's driving cell
on the routed wire, and a timing session of the model alone measures that
cell's delay into each model pin, which is taken out of every check and
arc. The second cause was ``test_mode``, a mux select whose single
non-unate arc to ``in_ready`` and ``out_valid`` gave each edge the worse
of both senses (590 ps against about 562 ps flat for a falling edge). Arcs
are now measured by edge pair, and where both senses have paths the
output gets a positive-unate and a negative-unate arc.

After the change the check ends with::

   check_views_lib: every port slack of the model within 5.0 ps of flat timing at 3 corners

and ``make views-lib-bad`` on the same folders is still rejected. Every one
of the 541 data inputs keeps its setup and hold checks at each corner, and
``scan_en`` and ``test_mode`` have them against both clocks. Not run: the
abstract view (unchanged), build/top_p3's views, timing of each mode on
its own constraints (the views merge both modes with ``scan_en`` and
``test_mode`` free), and a bad input for the new guards of the drive
session. The correction is exact for the SDC's driving cell
(BUFx4_ASAP7_75t_R) only.
