Runs
====

Each row is a run of the flow that decided something. WNS and TNS are
setup at SS with 5% OCV and 35 ps uncertainty, hold is at FF; both are from
the stage reached, with placement parasitics before routing. Area is the
standard-cell area at the stage reached, without the macros (the SRAMs,
and the lanes at the top level) and without tap, end-cap and filler cells.
The records beside this table give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - lane first placement, scripts ``beda78e``
     - ``bvh_lane``
     - placement
     - +7.4
     - 0
     - -0.3 (ideal clock)
     - 0
     - not routed
     - 39,851
     - not recorded
     - lane_first_placement.rst
   * - top first placement
     - ``bvh_builder``
     - placement
     - -825.8
     - -2,454.6
     - not checked
     - 0
     - not routed
     - 47,222
     - not recorded
     - top_first_placement.rst
   * - top placement, scripts ``bd71a54``
     - ``bvh_builder``
     - placement
     - +5.7
     - 0
     - not checked
     - 0
     - not routed
     - 48,485
     - not recorded
     - top_first_placement.rst
   * - climber count, RTL ``fe19786``
     - ``bvh_lane``
     - synthesis and bench
     - 
     - 
     - 
     - 
     - 
     - 30,212 to 49,062
     - not recorded
     - climbers.rst
   * - lane back-end trial, scripts ``4fe3007``
     - ``bvh_lane``
     - global route; detailed route stopped
     - -65.4
     - -2,790.2
     - -9.6
     - 0
     - 17,676 after one pass
     - 45,710
     - not recorded
     - lane_back_end_trial.rst
   * - top clock tree, scripts ``0744c38``, interim lane views
     - ``bvh_builder``
     - clock tree
     - -691.7
     - -276,738
     - -49.3
     - 
     - not routed
     - 56,657
     - not recorded
     - top_clock_tree.rst
   * - top global route, scripts ``0744c38``, interim lane views
     - ``bvh_builder``
     - global route
     - -916.9
     - -566,197
     - -278.2
     - 0
     - not routed
     - 56,657
     - not recorded
     - top_clock_tree.rst
   * - lane to GDS, scripts ``1597752``
     - ``bvh_lane``
     - GDS and hand-off views
     - +3.9
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 45,110
     - 5,321 um²
     - lane_route.rst
   * - top clock tree, scripts ``0a2c96e``, routed lane views
     - ``bvh_builder``
     - clock tree
     - -1.2
     - -1.2
     - +7.8
     - 
     - not routed
     - 60,596
     - not recorded
     - top_route.rst
   * - top global route, scripts ``f4879ce``, no hold repair
     - ``bvh_builder``
     - global route
     - -33.5
     - -64.1
     - -154.8
     - 0
     - not routed
     - 61,917
     - not recorded
     - top_route.rst
   * - lane grid with row-end pairs, scripts ``756b976``
     - ``bvh_lane``
     - global route
     - -115.5
     - -14,112.9
     - +1.7
     - 0
     - not routed
     - 
     - not recorded
     - lane_grid_trial.rst
   * - top detailed route, scripts ``f4879ce``, signals from M1
     - ``bvh_builder``
     - detailed route, first pass
     - 
     - 
     - 
     - 0
     - 51,968 after one pass
     - 61,917
     - not recorded
     - top_route.rst
   * - top global route, scripts ``51734f1``, signals from M2
     - ``bvh_builder``
     - global route
     - -138.9
     - -664.7
     - -159.0
     - 0
     - not routed
     - 62,163
     - not recorded
     - top_route.rst
   * - top detailed route, scripts ``51734f1``, signals from M2
     - ``bvh_builder``
     - detailed route, stopped in its fourth pass
     - 
     - 
     - 
     - 0
     - 13,386 after three passes
     - 62,163
     - not recorded
     - top_route.rst
   * - lane second grid, scripts ``f346347`` (``build/dev_lane_ir2``)
     - ``bvh_lane``
     - global route
     - -25.3
     - -93.2
     - +1.2
     - 0
     - not routed
     - 
     - not recorded
     - lane_grid_trial.rst
   * - lane second pass, scripts ``7cf4374`` (``build/lane_v1``)
     - ``bvh_lane``
     - sign-off, OPEN on three checks
     - -0.016
     - -0.016
     - met
     - 0
     - 0
     - 43,861
     - 5,174 um²
     - lane_second_pass.rst
   * - top on the second lane's views, scripts ``fc113ee``, a quarter held back in global route
     - ``bvh_builder``
     - global route, stopped with overflow
     - +12.4 (tree)
     - 0 (tree)
     - -4.2 (tree)
     - not cleared
     - not routed
     - 65,817 (tree)
     - not recorded
     - top_route.rst
   * - the same tree stage, scripts ``e596f3f``, a tenth held back in global route
     - ``bvh_builder``
     - global route, stopped with overflow
     - 
     - 
     - 
     - not cleared
     - not routed
     - 65,817 (tree)
     - not recorded
     - top_route.rst
   * - top with channels kept free and a tree of 170 leaf delays, scripts ``51a9c97`` (``build/top_v2``)
     - ``bvh_builder``
     - detailed route, stopped in its third pass
     - -180.3 (global route)
     - -31,593.7
     - -46.8
     - 0
     - 10,592 after two passes
     - 70,881
     - not recorded
     - top_route.rst
   * - lane third build, scripts ``498498e`` (``build/lane_v2``)
     - ``bvh_lane``
     - sign-off: SIGNOFF PASS
     - +9.9 (sign-off)
     - 0
     - +10.0
     - 0
     - 0
     - 43,117
     - 5,099 um²
     - lane_third_pass.rst
   * - top on the landed tree, scripts ``5c3c8e5`` (``build/top_v3``)
     - ``bvh_builder``
     - final database and GDS, no ECO; full sign-off, SIGNOFF OPEN with every miss on signoff/pending
     - -218.8 (sign-off, no ECO; -219.7 final, -135.3 at global route)
     - -38,147.0
     - -55.9
     - 0
     - 0 after 14 passes
     - 70,633
     - 11,342 um²
     - top_route.rst, top_first_signoff.rst
   * - top with named registers, the grid on the bump plan and repair_timing off the lane-crossing nets, scripts ``a3dd971`` (``build/top_v5``)
     - ``bvh_builder``
     - global route
     - -307.3
     - -53,308.1
     - -2.4
     - 0
     - not routed
     - 69,794
     - not recorded
     - top_first_signoff.rst
   * - the same with the short branch chain's repeater beside the port, scripts ``4877932`` (``build/top_v5``, tree stage and global route again)
     - ``bvh_builder``
     - global route
     - -189.4
     - -44,512.3
     - -9.7
     - 0
     - not routed
     - 69,886
     - 11,286 um²
     - top_first_signoff.rst
   * - the planned top clock tree on build/top_v5's placement, scripts ``1e9aed5`` (``build/dev_cts2``)
     - ``bvh_builder``
     - global route
     - -64.1
     - -313.3
     - -8.7
     - 0
     - not routed
     - 60,068
     - not recorded
     - top_clock_plan.rst
   * - the same with the clock on M6 and M7 (``build/dev_grt_m6``)
     - ``bvh_builder``
     - global route
     - -65.1
     - -1,368.4
     - -2.5
     - 0
     - not routed
     - 60,375
     - not recorded
     - top_clock_plan.rst
   * - the first RTL change after freeze on the planned tree, RTL ``fd7a4d0`` (``build/top_v6``)
     - ``bvh_builder``
     - global route
     - -338.0
     - -18,704.5
     - -3.3
     - 0
     - not routed
     - 60,196
     - not recorded
     - top_clock_plan.rst
   * - the same placement with gate groups split within 25 um, scripts ``d256c50`` (``build/dev_cts3``)
     - ``bvh_builder``
     - tree stage
     - -19.8
     - -84.0
     - +1.3
     - not routed
     - not routed
     - 58,158
     - not recorded
     - top_clock_plan.rst
   * - RTL ``78ad57a`` with u_load_north, u_pair45 and the rebase of lanes 4 and 5 moved into the strip after placement (``build/top_v7``)
     - ``bvh_builder``
     - global route failed (GRT-0116)
     - -85.8 at the tree stage
     - not kept
     - +2.0 at the tree stage
     - 845,767 gcells
     - not routed
     - 70,025 at the tree stage
     - not recorded
     - commit d69d1b1; the build was lost with its machine
   * - the same RTL without the move, scripts ``d69d1b1`` on the lane views with slew tables (``build/top_v8a``)
     - ``bvh_builder``
     - tree stage; global route not finished
     - -17.6
     - not kept
     - +2.0
     - not routed
     - not routed
     - 65,583
     - not recorded
     - the build was lost with its machine
   * - the lane rebuilt by make from committed files on a new machine, scripts ``293ab2d`` (``build/bvh_lane``), and its sign-off
     - ``bvh_lane``
     - final database and GDS; SIGNOFF PASS bvh_lane, 29 checks
     - +9.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 43,117
     - 5,099 um²
     - runs/reports/lane_rebuild_signoff.txt
   * - runs over lanes 0 and 1 on M7 built at placement, on views of the lane's routed database before its ECO (``build/dev_p1``)
     - ``bvh_builder``
     - global route before repair, stopped
     - -325.1 (before repair)
     - -20,093.1
     - -28.7
     - 0
     - not routed
     - 64,848
     - not recorded
     - top_crossing.rst
   * - runs up the three channels, two repeaters each (``build/dev_p1``)
     - ``bvh_builder``
     - global route
     - -37.1
     - -66.6
     - -1.3
     - 0
     - not routed
     - 67,746
     - not recorded
     - top_crossing.rst
   * - the same with electrical repair after the last reroute (``build/dev_p2``)
     - ``bvh_builder``
     - global route
     - -61.1
     - -150.3
     - -17.9
     - 0
     - not routed
     - 67,534
     - not recorded
     - top_crossing.rst
   * - the same with setup and hold repair after it (``build/dev_p3``, global route on build/dev_p2's tree stage)
     - ``bvh_builder``
     - global route
     - -18.4
     - -63.0
     - -1.5
     - 0
     - not routed
     - 67,541
     - not recorded
     - top_crossing.rst
   * - the top of this period's scripts on the rebuilt lane's final views (``build/bvh_builder``, make top-grt)
     - ``bvh_builder``
     - global route
     - +0.2
     - 0
     - -0.7
     - 0
     - not routed
     - 68,297
     - 10,839 um²
     - top_crossing.rst, reports/top_grt_runs.txt
   * - the same top detailed-routed (``build/bvh_builder``, make top-route), timed on its extracted wires at the ECO's start
     - ``bvh_builder``
     - detailed route
     - -104.0
     - -2,017.4
     - -7.5
     - 0
     - 0 router markers (13 passes, 99 min)
     - 68,297
     - 10,839 um²
     - top_routed.rst, reports/top_drt_pass0_markers.txt
   * - the same top through its ECO with the whole top routed again (``build/bvh_builder``, scripts of ``ca8eacd``), in its full sign-off
     - ``bvh_builder``
     - GDS, sign-off
     - -7.8
     - -21.3
     - -32.2
     - 0
     - 0 router markers (6 passes); M4.S.2 in the fakeram abstract (``tool:`` row)
     - 68,904
     - 10,895 um²
     - top_routed.rst, reports/top_signoff.txt
   * - the RTL of ``a722a93`` with the north-west strip group moved in after global placement (``build/top_p2``, scripts of ``e27af18``)
     - ``bvh_builder``
     - placement
     - +6.8
     - 0
     - not timed (ideal clock)
     - not routed
     - not routed
     - not recorded
     - not recorded
     - top_strip.rst
   * - the RTL of ``338b95c`` with the strip group of ``bb213a0`` (``build/top_p3``)
     - ``bvh_builder``
     - tree stage; global route stopped (GRT-0116)
     - -62.5
     - -799.8
     - -1.7
     - 287 gcells on M2 and M6, one net
     - not routed
     - 68,356
     - not recorded
     - top_strip.rst
   * - the same with the channel between lanes 2 and 3 cleared (``build/top_p3``, scripts of ``3be7bd0``)
     - ``bvh_builder``
     - global route
     - +0.6
     - 0
     - -7.7
     - 0
     - not routed
     - 70,773
     - not recorded
     - top_strip.rst
   * - the same, detailed route of 14 passes (``build/top_p3``, scripts of ``5cd3587``)
     - ``bvh_builder``
     - detailed route, input of the ECO's first round
     - -69.8
     - -474.3
     - -10.0
     - 0
     - 46 router markers
     - 70,773
     - 12,097 um2
     - top_strip.rst
   * - build/bvh_builder's final database through an ECO round that routes only its touched nets (trial in ``build/`` scratch, settings of ``754ba82``)
     - ``bvh_builder``
     - ECO detailed route, stopped in its third pass (DRT-1231)
     - -7.8 before
     - -21.3 before
     - -32.2 before
     - 0
     - 1,140 router markers after the second pass
     - 69,712
     - not recorded
     - top_routed.rst
   * - the lane rebuilt again on an empty build folder, scripts ``a6e8f42`` (``build/bvh_lane``), and its sign-off
     - ``bvh_lane``
     - final database and GDS; SIGNOFF PASS bvh_lane, 29 checks
     - +9.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 43,117
     - 5,099 um²
     - top_rebuild.rst
   * - the top rebuilt on that lane with build/top_p3's global-route settings (``build/top_a``, scripts of ``5ef794c`` with ``TOP_GRT_SETUP_MARGIN=0 TOP_GRT_SLEW_MARGIN=0``)
     - ``bvh_builder``
     - global route
     - +0.6
     - 0
     - -7.7
     - 0
     - not routed
     - 70,773
     - not recorded
     - top_rebuild.rst
   * - the same with setup repaired to 40 ps and slew to 288 ps at global route (``build/bvh_builder``, scripts of ``fd6934d``)
     - ``bvh_builder``
     - global route
     - +39.6
     - 0
     - -0.3
     - 0
     - not routed
     - 71,556
     - not recorded
     - top_rebuild.rst
   * - build/top_a's detailed route of 14 passes (scripts of ``5ef794c``)
     - ``bvh_builder``
     - detailed route
     - -70.0
     - -802.5
     - -10.0
     - 0
     - 46 router markers
     - 70,773
     - not recorded
     - top_rebuild.rst
   * - build/bvh_builder's detailed route of 14 passes (scripts of ``fd6934d``, 40 ps and 10% kept at global route)
     - ``bvh_builder``
     - detailed route
     - -19.1
     - -114.2
     - -14.9
     - 0
     - 10 router markers
     - 71,556
     - 12,205 um²
     - top_rebuild.rst
   * - build/bvh_builder's single-round ECO with its whole route (scripts of ``25f18e3``, ``TOP_ECO_ROUNDS=1``)
     - ``bvh_builder``
     - ECO detailed route, stopped in its third pass
     - -19.5 before
     - -58.2 before
     - -14.8 before
     - 0
     - 20,550 router markers after the second pass
     - 72,548
     - not recorded
     - top_rebuild.rst
   * - build/bvh_builder routed, taken to GDS without an ECO (``TOP_ECO=0``), and its full sign-off
     - ``bvh_builder``
     - final database and GDS; sign-off: lvs, electrical, slack, drc and clocks miss (signoff/pending), gatesim fails only on a stale pending row, routing and the project checks had not reported at landing
     - -19.1 (sign-off)
     - -114.4 (sign-off)
     - -20.1 (sign-off)
     - 0
     - 68 M4.S.2 (``tool:``), 1 short
     - 71,556
     - 12,205 um²
     - top_rebuild.rst
   * - global route of build/bvh_builder's tree stage with each layer's wire capacitance scaled (``build/dev_cap``, ``TOP_GRT_WIRE_CAP``, 15 ps of setup kept, no slew margin)
     - ``bvh_builder``
     - global route
     - +12.6
     - 0
     - +2.5
     - 0
     - not routed
     - 71,750
     - 12,290 um²
     - top_rebuild.rst
   * - clock-gate groups of 24 at the tree stage, the layer factors and 40 ps of setup at global route (``build/top_b``)
     - ``bvh_builder``
     - global route
     - -28.8 (scaled estimate)
     - -255.5
     - -26.3
     - 0
     - not routed
     - 72,864
     - 12,450 um²
     - top_rebuild.rst
   * - the reset bound in the flow's SDC and clock-gate groups of 24, on an empty build/ (``build/bvh_builder``, scripts of ``8567d53``)
     - ``bvh_builder``
     - global route
     - +13.2
     - 0
     - -11.9
     - 0
     - not routed
     - 71,711
     - not recorded
     - top_rebuild.rst
