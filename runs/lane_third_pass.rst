Lane, third build
=================

The lane was built a third time in build/lane_v2 from its placement, with
the committed tree change of 1f4d86c and further changes for the four items
that its second sign-off left open (runs/lane_second_pass.rst). The build
had not reached its final database, views or sign-off when this record was
written; figures below are from the stages it had reached.

Changes
-------

- The tree stage moves a flop further from its clock buffer than the
  cluster diameter to the nearest leaf under the same gate, or gives it a
  leaf buffer of its own where no leaf lies within 30 um
  (``u_load_port/beat_valid_reg`` gets one; 78 flops move).
- The tree builder's delay buffers beside the clk pin become BUFx2 only
  there; the two on the register tree's trunk, which drive 44 um of wire
  each, stay as built. As BUFx2 they had brought the ungated registers
  40 ps after the gated ones.
- The tree is legalised before any balancing, and the port registers are
  balanced to the registers' mean by moving their buffer one level up the
  tree or adding delay (``cfg_enable_q``, ``beat_valid``, ``ld_credit``).
- A stage script reports port skew and clock pin slew at each corner, one
  corner a session, after the tree and after the final database.
- Clock nets keep to M4 to M6 in global route, detailed route and the ECO;
  left free, global route had put four fifths of the clock on M2 and M3.
- Global route repairs slew with a 10% margin, and the ECO repairs it to
  288 ps, a tenth inside the 320 ps limit, with 10 ps of setup margin.
- The ECO's re-route, on DRT-1231, clears the wires of the nets of every
  cell within 2 um of a new or moved cell and routes again; the first
  round on this build stopped so at ``u_loader/pending_box[190]_reg/SI``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (build/lane_v2)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Port skew at SS (ps)
     - Clock pin slew (ps)
   * - tree stage
     - +13.3 / 0
     - +7.9
     - 34.4 (0 of 1,320 over 58.8)
     - 30.6 at SS, 23.2 at TT
   * - global route
     - -16.6 / -52.2
     - +4.4
     - 
     - 35.6
   * - detailed route, extracted
     - -12.0 / -29.9
     - +0.9
     - 
     - 

Registers at slow after the tree ranged from 385.3 to 451.8 ps (479.2 ps on
the second build). Detailed routing went from 14,353 markers after its
first pass to none after its seventh (62 minutes on five threads, 19.1 GB). The first ECO round stopped
with DRT-1231, cleared the wires of 10,107 nets beside new and moved cells
and routed them again, 1,447 markers after that re-route's second pass.

ECO, final database and sign-off
--------------------------------

The ECO was run again from the routed database with the fallback revised
(commit 498498e): a round whose router stops with DRT-1231 lists the pins
that the log names, and make runs the round again with the wires of those
cells' nets, and of every cell within 1 um of them but clock nets, cleared
before the repair. The first round stopped so after 21 minutes at
``u_loader/pending_box[190]_reg/SI`` with 223 markers left; run again with
62 nets cleared, it routed to none in four passes (2,948, 222, 197, 2; 23
minutes, 21.1 GB). The second round found -8.8 ps setup, -9.0 ps hold and
91 slew misses over 288 ps on the first round's wires, added 13 cells,
routed 85 nets again and reached no marker in six passes (28 minutes,
22.0 GB). Six threads, beside the top's detailed route on eight.

.. list-table::
   :header-rows: 1

   * - Final database (build/lane_v2, scripts 498498e)
     - Value
   * - setup WNS / TNS at SS
     - +11.1 ps / 0
   * - hold WNS / TNS at FF
     - +10.0 ps / 0
   * - registers' clock arrival at SS
     - 360.2 to 437.8 ps, mean 385.3 ps
   * - port skew at SS / TT / FF
     - 52.5 / 41.8 / 34.9 ps, none of 1,320 port registers over 58.8 ps
   * - clock pin slew at SS / TT / FF
     - 35.3 / 27.9 / 24.8 ps, none of 3,729 pins over 60 ps
   * - cells (no fill, taps)
     - 43,117
   * - utilisation
     - 54.2%

Sign-off (``signoff run signoff/bvh_lane.toml -D lane=build/lane_v2``, six
cores, about 11 minutes): every check passed, including drc and lvs, and
the run failed only on the four rows that signoff/pending still held for
the second build, since nothing failed under them any more: setup 9.9 ps,
hold 10.0 ps, 29.1 mW on the workload. The rows were removed and the run
repeated into build/signoff/bvh_lane with ``--record``; its verdict is in
the next section.

Verdict: ``SIGNOFF PASS bvh_lane`` (27 checks passed; frozen, antenna,
rebuilt, levels, goals and faults not applicable; record not compared in
the run that wrote it). Setup +9.9 ps and hold +10.0 ps over every mode and
corner, IR drop 0.338% on VDD and 0.362% on VSS against 0.4%, with ideal
supplies at the lane's M6 pins, and the DRC deck clean on the 72 of 357
windows that it drew. Excerpt: runs/reports/lane_third_signoff.txt; layout
picture of the final database: doc/images/lane_routed.png.
