Lane, second pass to GDS
========================

The lane was built again from synthesis with the fixes that its first
sign-off asked for (runs/lane_route.rst), in a folder of its own so that
the top's run on the first lane's views kept its inputs:

.. code-block:: text

   make LANE_DIR=build/lane_v1 lane-gds lane-views-final THREADS=5
   signoff run signoff/bvh_lane.toml -D lane=build/lane_v1 -j 6 --out build/signoff/lane_v1 --record

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 99ae5d3
     - each constant load gets its own tie cell at placement
     - 54 pins over the slew limit behind three tie cells
   * - f346347
     - a strap pair at each row end beside the banks, clear of the south strip
     - 0.93 % IR drop at the bank clock buffers on the row ends
   * - 616ad44
     - the tree builder's delay chain at the clk pin is made of BUFx2
     - 0.40 % drop at the chain of 23 BUFx12 at the clk pin
   * - fc4a203
     - a repeater halfway up each bank column's clock trunk
     - 333 ps of slew at the leaf column buffer, and hold padded against a
       trunk latency that changed after repair
   * - 09478db
     - the ECO leaves 10 ps of hold, not 5
     - flat timing reads a block's hold 4 to 6 ps worse than the block alone
   * - 53aaac6, 7ca3603, 7cf4374
     - two ECO rounds, the second on the first one's extracted wires
     - one round left a bank input 19.4 ps short of hold, since its own
       re-route moved the bank clock trunk

The second and third ECO rounds were run by hand on the round before's
database with the commands of the recipe, and the stamp written afterwards.
A third round (16 cells, 116 nets routed again) moved setup from -0.016 ps
to -12.0 ps at a clock-gate enable, so the lane keeps two, and its final
database was made again from the second round's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - clock tree
     - +8.2
     - +8.0
     - registers at 416.4 ps mean at SS
   * - global route, after repair
     - -5.5
     - -8.7
     - one signal pin 0.5 ps over the slew limit; 3 minutes
   * - detailed route
     - 
     - 
     - markers by pass 14,403, 2,147, 1,514, 49, 7, 6, 6, 0; 40 minutes, 18.6 GB
   * - ECO round 1
     - -6.6 before
     - -18.6 before
     - 405 cells, 1,919 nets routed again; 26 minutes
   * - ECO round 2
     - -5.7 before
     - -19.4 before
     - 54 cells, 322 nets routed again; 22 minutes
   * - final
     - -0.0
     - +9.3
     - 43,861 cells, 54.4 % of the core

Detailed routing and each ECO round ended with no marker.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - First lane (1597752)
     - This lane
   * - IR drop, VDD / VSS (share 0.4 %)
     - 0.93 % / 0.95 %
     - 0.389 % / 0.383 %, at clkbuf_3_1_0 of the register tree (80.4, 161.2)
   * - slew (320 ps)
     - 54 pins at SS, worst 442 ps
     - 21 pins at FF, worst 333 ps, none at SS
   * - setup at SS
     - +3.9 ps
     - -0.016 ps at one endpoint
   * - hold at FF
     - +3.5 ps
     - met
   * - clock slew (60 ps)
     - met
     - 4 pins, worst 173 ps
   * - port skew at SS (58.8 ps)
     - met
     - 61.6 ps, 3 port registers
   * - DRC, LVS, equivalence, gate-level simulation, mutants, coverage, scan shift
     - pass
     - pass

The drop now passes, by 0.011 % on VDD. The four misses are listed in
signoff/pending with their causes. The clock slew comes from a flop that
the tree builder hung on a branch buffer 132 um away, after the tie change
had moved it; the tree stage now moves such flops (1f4d86c), which this
lane was built before. The slew misses at FF are the loads of one repair
buffer whose net the second ECO round routed again after its own repair.
