Lane grid, strap pairs at the row ends
======================================

The lane's sign-off run on its routed database (runs/lane_route.rst) failed
static IR drop with VDD at 0.93% and VSS at 0.95%, against the lane's 0.4%
share. Both maps hold their worst points at the row ends beside the bank
columns. The M1 and M2 rails there run from 36.34 to 124.31 um, and the
nearest straps that reach them stand at 43.5 um and 116.1 um. The straps at
33.2 and 126.5 um lie over the banks' halos and land on no rail. The row
ends therefore hang 7.3 um (west) and 8.0 um (east) from the grid, and the
banks' clock buffers (``clkbuf_banks_leaf``, ``clkbuf_banks_node`` and
``clkbuf_bank_9`` to ``_16``) stand on exactly those ends.

Change
------

Commit 756b976 added three single strap pairs to flow/lane/pdn.tcl: one at
each end of the logic rows, next to the bank halos, and one beside the clk
pin. The pair at the clk pin is there because the tree's root and its delay
chain, about 25 BUFx12 cells, crowd an area of about 4 by 4 um at the pin,
and reached 0.46% once the row ends were mended. The pin order is set
before the grid so that this pair can follow the pin. V2 to V4 stacks rose
from 6,448 to 8,731.

Estimate at the clock tree
--------------------------

A static analysis on the tree-stage database compared the two grids on the
same inputs: typical corner, propagated clocks, placement parasitics and one
toggle rate (0.053), which makes ``report_power`` give 29.4 mW, as
sign-off's workload does. On a copy of the signed-off lane it reads 0.86%
where sign-off reads 0.93%. It counts every gated clock buffer as always on,
which puts those buffers at about four times sign-off's power, so its
interior figures are high.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD
     - Worst VSS
     - Row ends (VDD / VSS)
     - At the clk pin
   * - before, tree stage
     - 0.92%
     - 0.94%
     - 0.92% / 0.94%
     - 0.34% / 0.36%
   * - with the pairs, tree stage
     - 0.515% (a gated crossbar clock buffer, interior)
     - 0.441%
     - 0.20% / 0.20%
     - 0.22% / 0.22%

Global route
------------

The lane was then built with the new grid in a folder of its own
(``make lane-final LANE_DIR=build/lane_grid2 THREADS=4``). The tree stage
met timing (+11.2 ps setup, +7.9 ps hold), and global route before repair
missed setup by 45.2 ps, as the signed-off lane had by 47.5 ps. After the
repair and the incremental re-route of the repaired nets, setup stood at
-115.5 ps (TNS -14,113 ps), against -4.8 ps on the old grid, and each of
the worst paths ends at a bank's inputs:

.. code-block:: text

   Startpoint: u_load_port/beat_valid_reg
   Endpoint: g_bank[0].u_leaf_bank.u_ram
                               -115.5   slack (VIOLATED)
   Startpoint: g_climber[0].u_climber/writeback_node[0]_reg
   Endpoint: g_bank[3].u_node_bank.u_ram
                               -110.6   slack (VIOLATED)

The new pairs stand where the banks' pin wires leave the rows, and their
via stacks on M2 to M4 probably fence the wires of repaired nets. That has
not been checked in the congestion map. The change was reverted (commit
fb7b337), so make builds the signed-off lane, and the IR item stays open.
Ideas for the next attempt are to keep the pairs a few tracks inside the
rows, to join them to the rails on M2 only, or to move the banks' clock
buffers off the row ends.

Cause of the setup loss
-----------------------

The trial's database (``build/lane_grid2``) was read against the signed-off
lane at global route, both from the same synthesis and floorplan scripts.
The bank pin wires were not fenced: their routed length against their
half-perimeter stayed at 1.02 (leaf banks) and 1.12 (node banks), global
route had no overflow on any layer, and 89 of 2,112 bank input nets ran
over 1.3 times their half-perimeter against 96 before. The loss came from
the bank clock trunk (``clkbuf_banks_net``). Before repair it was routed
237 um on M2 and M3 (226 um of M2 along the south strip), so the banks were
clocked about 90 ps after the register mean, and hold repair padded the
bank inputs against that (6,167 delay cells after repair, 4,838 on the old
grid). After repair the trunk was routed again on M4 to M6, the banks came
93 ps earlier, and setup failed through the padding; the worst path holds
two HB4xp67 cells of 180 and 117 ps. The old grid shows the same swing at
15 ps. The pair at the clk pin had also moved 715 of 797 pins by up to
0.82 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - Bank clock minus register mean at SS, before and after repair (ps)
     - Hold at bank inputs before repair, WNS / TNS (ps)
     - Setup after repair (ps)
   * - signed-off
     - +39.4, +24.3
     - -58.7 / -31,644
     - -4.8
   * - trial
     - +90.7, -2.5
     - -109.9 / -117,938
     - -115.5

Second grid
-----------

Commit f346347 keeps one pair at each row end beside the banks but stops it
above the south strip: an M5 blockage over the strip stands while pdngen
runs and is removed afterwards, so every pin keeps its signed-off track
and the clock root and port registers keep their M3 and M4 tracks. There
is no pair at the clk pin. Commit 616ad44 makes the tree builder's 23-buffer
delay chain at the clk pin of BUFx2 rather than BUFx12, since the chain set
the drop there. The figures below are the tree-stage estimate described
above (typical corner, 29.4 mW) and global route after repair, each run in
a folder of its own with the flow's scripts at 1 or 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst VDD (estimate)
     - Worst VSS (estimate)
     - Row-end buffers, VDD west / east
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - old grid, current placement (``build/lane_tie``)
     - 0.854% at ``clkbuf_banks_leaf``
     - 0.830%
     - 0.854% / 0.740%
     - -38.9
     - +4.2
   * - second grid, current placement
     - 0.521% at ``delaybuf_15_clk``, the clk pin
     - 0.485% at an emitter clock buffer
     - 0.123% / 0.129%
     - -25.3
     - +1.2
   * - second grid and BUFx2 chain (``build/lane_v1``)
     - 0.410% at a gated crossbar clock buffer
     - 0.484% at the same emitter clock buffer
     - 0.122% / 0.129%
     - not yet run
     - not yet run

The remaining worst points are gated clock buffers, which this estimate
counts as always on, at about four times sign-off's power for them. V2 to
V4 stacks number 7,880 against 6,448 on the old grid. Detailed routing and
sign-off's IR check have not yet been run on this grid.

The bank clock nets have no layer range of their own, so global route
places them differently before and after repair, and hold repair at global
route pads against a latency that then changes. That remains a weakness of
the lane's flow.
