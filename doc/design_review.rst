Design review
=============

The architecture was reviewed from the requirements and the plan alone, by
working concrete cases through it step by step and recomputing its budgets
(area and pin counts against the floorplan, timing across boundaries and
corners, the clock and power plans, and the design's own hazards). A second
review of the revised plan worked four further cases. Every finding below is
shown by its failing case, and the fix is part of the Specification and the
Interface chapters. No requirement was eased.

Runs named in the last column are runs of the top-level testbench. Each is
checked against the reference model unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``out_ready`` is low for 300 cycles across a chunk boundary. A
       climber of the new chunk reaches a node still complete from the old
       chunk and requests its bank every cycle, the emitter only had idle
       bank cycles, and the lane deadlocks.
     - high
     - Climbers read the node-state flops before requesting and never hold
       a bank while they wait. The emitter is first on the node banks.
     - ``backpressure`` (``out_ready`` low across chunk boundaries), with an
       assertion that no climber is granted a node it must wait on
   * - R2
     - A lane with 100 unemitted nodes of chunk 20 takes one-primitive
       chunk 21 and then chunk 22 with chunk 20's parity, so chunk 20's
       nodes are rebased with chunk 22's bases.
     - high
     - A lane is free only when its current root is complete and the chunk
       before it has passed the rebase stage, so it holds at most two
       chunks. Two base sets per lane, selected by parity.
     - ``backpressure`` with one-primitive and 256-primitive chunks mixed,
       and ``lane_reuse`` with one lane enabled and the output held just
       after a short chunk's node leaves, both with an assertion that no
       lane holds more than two chunks
   * - R3
     - Build B starts in the beat after build A's ``in_last``. B's nodes
       take A's indices and B's first root overwrites A's root-memory
       entry 0.
     - high
     - After ``in_last`` the distributor holds ``in_ready`` low until that
       build's ``out_last`` beat has been taken.
     - ``back_to_back``, two builds in a row, with the stall measured
   * - R4
     - 255 one-primitive treelets and one 257-primitive treelet give 257
       chunks, and chunk 256 wraps onto root-memory entry 0.
     - medium
     - At most 256 chunks a build. The 257th sets the overflow flag, the
       rest of the build is discarded and the root link is null.
     - ``overflow``, expecting the flag, the chunk count and the null root
   * - R5
     - A one-primitive or empty build gives no record, so there is no beat
       to carry ``out_last``.
     - medium
     - Every build ends with one ``out_last`` beat carrying ``out_root``,
       with ``out_keep`` = ``00`` when no record is left.
     - ``edges`` (one-primitive and empty builds)
   * - R6
     - After two ring updates a toggle crossing is back at 0. A main reset
       alone sees no edge and the next build uses a lane the ring had
       disabled.
     - medium
     - Request and acknowledge crossings, and a fresh settings copy after
       either domain's reset before any build starts.
     - ``main_reset`` and ``ring_reset``, each in mid-traffic after an even
       and an odd number of updates, with a build start in the first cycle
       after the reset ends
   * - R7
     - The 33.25 × 84 µm ``fakeram7_256x256`` does not fit the 60 µm spine,
       and turned by 90° its M4 pins break the V4 cut spacing.
     - high
     - Both macros stand upright in a column at the east end of the lane
       row. The outline is derived again (W about 800 µm, H about 533 µm).
     - first top floorplan, CI floorplan check (macro orientation)
   * - R8
     - One west merge node for lanes 0, 1, 4 and 5 needs 1.27 records a
       cycle and caps the builder near 1.65 primitives a cycle.
     - high
     - Lanes merge in pairs at 0.64 records a cycle each, and the centre
       node sends two records a cycle.
     - ``workload``, ``FIGURE prims_per_cycle`` at least 1.8
   * - R9
     - At 1.35 W/mm² with bumps 71 µm apart the top's drop scales to about
       2.2% against a 1.9% share. ``macro_mw`` added to the SRAM Liberty's
       own power counts 2.0 mW as about 4.4 mW, and a whole-run average
       falls below the peak.
     - medium
     - Shares of 0.4% (lane) and 2.0% (top), meshes sized for the lanes'
       density with several straps under every pad, ``macro_mw`` as the
       difference from the Liberty, power over the steady window.
     - IR maps of both levels from the first grid, and the ir check at
       sign-off
   * - R10
     - A lane mirrored about its vertical axis, with its width on the
       1.728 µm grid, puts every M5 pin 24 nm off a top track.
     - medium
     - All six lanes unmirrored in the first cut. A mirrored placement
       needs a width that reflects the track offsets onto the top's tracks.
     - CI floorplan check of every lane pin and strap at all six placements
   * - R11
     - A build whose keys are all equal gives boundary splits of 30
       everywhere, so ties occur in the upper tree although the plan said
       they could not.
     - low
     - Boundary splits append the chunks' sequence numbers. The tie rule
       gives a valid tree.
     - ``edges`` (all keys equal, across maximum-size cuts)
   * - S1
     - A lane is reused while the older chunk's last records are still
       between the lane and its rebase stage, and they are rebased with the
       new chunk's bases.
     - high
     - A lane's base set is reused, and the lane counted free, only after
       the older chunk's last node and its root report have both passed
       the rebase stage.
     - ``backpressure`` (one lane enabled, ``reuse_one_lane`` with a
       600-cycle output stall whose start is swept in 3-cycle steps across
       the end of every chunk, on lane 0 and on lane 5)
   * - S2
     - A one-primitive chunk's root reaches the upper-tree builder before
       the next chunk's root, and the climb reads a stale boundary split
       left from the build before.
     - high
     - Each chunk's left boundary split is stored with its root. A root
       climbs only once the split on its right is known or its chunk is
       known to be the last.
     - ``pause`` (a 300-primitive treelet cut at 256, input paused for
       2,000 cycles after record 256)
   * - S3
     - ``ring_rst_n`` is low after updates that disabled lanes, and a build
       starts with the main side's old copy, so it uses settings that the
       ring no longer holds.
     - medium
     - Builds are held off from when the main side sees the ring reset
       until it has taken a copy after the release. A build starting
       within the synchroniser's delay (one ``ring_clk`` cycle and five
       ``clk`` cycles) may use either settings.
     - ``ring_reset`` (a build offered while ``ring_rst_n`` is low must use
       the reset values)
   * - S4
     - "Global positions" appended to equal boundary keys can be read as
       sequence numbers or as leaf positions. The two readings give
       different boundary splits and different upper trees, so model and
       RTL disagree.
     - medium
     - The 8-bit sequence numbers ``k`` and ``k + 1`` are appended to both
       keys. Upper-tree splits can still tie between unequal keys, and a
       tie goes to the left parent.
     - ``edges`` (``equal_runs``, where 768 equal keys are cut into chunks
       1 to 3 and chunks 2 and 3 join first, and ``equal_keys``)

Review of the first routed top
------------------------------

The top's first routed build and its sign-off were reviewed against the
requirements in the same way. Each finding names the run or test that
shows it closed, or what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's flops reach 704 to 1,316 ps at SS around a mean of 899 ps
       at build/top_v5's global route, and the lanes' clock pins 511 to
       529 ps after the port. With 5% OCV the unshared tree costs about
       10 ps a path for every 100 ps, and the spread is where the scan hold
       misses, the port skew (111.8 ps against 58.8 ps) and part of the
       setup misses come from.
     - high
     - The tree is planned from the floorplan: leaf drivers of at most 32
       registers within 25 um, seven regions with their own trees below a
       tap, and one trunk with a repeated branch to each tap and each lane's
       ``clk`` pin, every branch delayed at its head to the latest.
     - runs/top_clock_plan.rst: build/dev_cts2 and build/dev_cts3 (tree
       stage, flops 770 to 895 ps), build/dev_cts2's global route (770 to
       999 ps); the top's sign-off on a routed build is still to run
   * - C2
     - ``out_ready`` reaches the clock-gate enables of the output port's 608
       registers through logic and three buffers, -162.4 ps at
       build/top_v5's global route, against the rule that stream ports are
       registered beside their pins.
     - high
     - RTL change after freeze: a two-entry output port whose entries load
       from flop-derived enables; ``out_ready`` reaches 14 flops, and the
       pins are one mux after the entries.
     - bench run ``ready_patterns`` (full and stalled output in fixed and
       random patterns, every record exactly once); bench faults under
       ``+fault`` seen to fail
   * - C3
     - One skid valid register steers the 266-bit load mux of u_pair45's
       queue 300 um away (-189.4 ps), and the merge pair and centre return
       their readies through their grant logic in the same cycle.
     - high
     - RTL change after freeze: select and valid registers copied by slice,
       a two-entry buffer per pair at the centre so that every ready it
       returns is a flop, a pair turn chosen a cycle ahead. The move of
       u_load_north, u_pair45 and the rebase of lanes 4 and 5 into the
       north-west strip was taken out again (d69d1b1) before the runs
       across the lane row existed, and build/bvh_builder left them partly
       in the spine (C14).
     - bench, coverage and mutants on the new RTL; build/top_v7's tree
       stage and global route (runs/top_clock_plan.rst)
   * - C4
     - 719 of the 1,399 nets that cross the lane row still carry M2 or M3
       wire at build/top_v5's global route, and the worst slew at sign-off
       (1,035 ps) is on such a net.
     - high
     - Each of the 755 crossing nets is built at placement as a run up one
       of the three channels that lead into the strip: a driver in the
       spine's top rows, two repeaters in the channel and a receiver in the
       strip, kept out of repair. The clock-net typing at global route is
       gone. M7 over the lanes, as planned, cannot be used: the global
       router gives it no capacity over a lane whose abstract blocks M1 to
       M6.
     - runs/top_crossing.rst: no run pin over its slew limit at global route
       on build/bvh_builder, worst run slew 74.3 ps, slowest run 246.6 ps at
       SS; still open for detailed routing and sign-off
   * - C5
     - Flat timing misses by -370.2 ps where the top's sign-off misses by
       -218.8 ps on build/top_v3.
     - high
     - The flat timing script now reads the SDC that sign-off wrote back,
       and hold agrees exactly. The setup difference is the lane model's:
       its checks ignore the input slew and carry no OCV. The lane's views
       are to be written with a bounded input slew.
     - runs/flat_vs_top.rst; the setup part is not yet closed
   * - C6
     - Hold is left to the routed ECO, whose incremental route of 9,395
       nets did not finish.
     - medium
     - Hold is repaired at the tree stage and at global route with the
       planned tree: -8.7 ps at build/dev_cts2's global route, with hold
       buffers well below the old tree's.
     - runs/top_clock_plan.rst. The routed ECO is a scripted stage (make
       top-eco) that repairs on the extracted wires after faster flavours
       and splits for the leaf clock drivers. Its incremental route stopped
       five times with DRT-1231 at scan pins of flops, so it now routes the
       whole top again from the guides. On build/bvh_builder it ended with
       no marker in 101 minutes: setup -104.0 to -7.8 ps at SS, hold -7.5
       to -32.2 ps at FF on scan paths, slew pins 1,214 to 440
       (runs/top_routed.rst). The worst hold misses were registers behind
       clock gates that the ECO split, clocked 45 ps later once routed
       (an OpenSTA probe at FF on the routed and final databases). The ECO
       is now two rounds (754ba82), the second on the first one's routed
       wires without splits, both with typical loaded and slew repaired to
       290 ps. The second round's incremental route stopped in its third
       pass with DRT-1231 at a scan input on build/bvh_builder, so it
       routes the whole top again too. The global route now keeps 40 ps of
       setup and 10% of slew for the wires, so that the ECO adds fewer
       cells, and the ECO can be one round without clock splits
       (runs/top_rebuild.rst, which also gives the router's condition for
       DRT-1231 as read in its source). The single round on build/bvh_builder
       (2026-12-24) added 992 cells and routed the whole top again at 24
       minutes a pass with 20,550 markers left after two passes against the
       first route's 13,808, and was stopped; the round can now route only
       the nets that it touches (``TOP_ECO_ROUTE_ALL=0``), not yet run.
       Still open: no ECO has run to the end on a top of the current RTL
   * - C7
     - 68 markers of M4.S.2 in the top's DRC.
     - low
     - Every marker lies between a signal pin and a supply strap of the
       kit's ``fakeram7_256x256`` abstract, 24 nm apart. The row is
       pending with a reason that starts with ``tool:``, and an own check
       stands in.
     - ``make macro-spacing`` (0 violations on build/top_v3, fails on a
       rectangle planted 30 nm from a pin)
   * - C8
     - The top's detailed route takes 5 hours and 14 passes at eight
       threads, from 49,743 markers after the first pass.
     - medium
     - The runs across the lane row, the planned tree and the repair after
       the last reroute at global route left build/bvh_builder with 42,002
       markers after the first pass. Its route ended clean after 13 passes
       in 99 minutes on 12 threads. The first pass's markers lie in the
       spine's top rows under lanes 1 to 3, where the spine's middle holds
       36 to 54% cell area against 2 to 9% along the rest. Spreading that
       logic is left to the next placement.
     - runs/top_routed.rst (``make drc-map`` on the first pass,
       runs/reports/top_drt_pass0_markers.txt). build/top_p3's route
       (runs/top_strip.rst) had 46,409 markers after its first pass and 4
       left from its 25th pass on, more than four hours in, all at one
       spot in the spine under lane 2; routed again for 14 passes it ended
       with 46 markers in 1 h 52 min. The ECO's first round, routing the
       whole top again, kept 21,974 markers after five passes and was
       stopped. build/bvh_builder with margins at global route (scripts of
       fd6934d) routed in 14 passes and 1 h 47 min on 12 threads to 10
       markers (runs/top_rebuild.rst), within the goal of two and a half
       hours; the ECO's route is still open
   * - C9
     - 39,348 cells after synthesis and 70,633 at global route against an
       estimate of about 15,000.
     - low
     - The cells at global route are counted by class, so that the planned
       size can be corrected. Nothing was removed.
     - ``make cell-breakdown``; runs/reports/top_cell_breakdown.txt
   * - C10
     - The lane model has one clock-to-output arc per output, the latest
       path, so the top's hold on lane outputs at FF is up to 12.1 ps
       better than flat timing's.
     - medium
     - Each output gets a second arc from its earliest arrival, labelled so
       that the timer keeps both. The builder's views are written the same
       way, and their checks carry the level's derates.
     - ``make views-lane-lib`` on the routed lane (hold at FF within 3.1 ps
       of flat timing, every port within 5 ps at SS, TT and FF) and
       ``views-lane-lib-bad``; runs/lane_views.rst. The builder's check is
       still to run on a routed top
   * - C11
     - The RTL changes after freeze (the two-entry output port, the
       centre's two-entry buffer per pair, the pair turn chosen a cycle
       ahead, the lanes' reset one cycle after the top) were reviewed from
       the specification and the change alone, case by case: records lost,
       repeated or reordered, deadlock under held and toggling
       ``out_ready``, a main reset in mid-traffic and in the cycles around
       the last beat, and a transfer in the first cycle after it. No
       functional fault was shown. Two text faults were: the interface
       called ``in_ready`` and ``out_valid`` register outputs, while both
       are gated by the synchronised reset, and the specification put
       register stages on the pair stream of lanes 4 and 5, which has none.
     - low
     - The interface now gives the reset gating of ``in_ready`` and
       ``out_valid``. The merge tree's text gives where the long wires run.
     - bench run ``reset_sweep`` (96 main resets of two and three edges,
       on all lanes and on lane 5 alone, under alternating and random
       ``out_ready``), seen to fail on a dropped record and on an output
       port whose write pointer is not reset; coverage and mutants run it
   * - C12
     - The top had 13,310 flops and 25,871 logic cells beside 11,071 hold
       buffers, 12,112 repair buffers and 4,905 scan-only buffers at
       build/top_v3's global route, against a planned size of about 15,000.
     - low
     - The breakdown on the planned tree counts hold buffers on scan paths
       apart, and the specification's planned size of the top is corrected
       from it (about 43,000 cells after synthesis, 68,000 at global route).
       No function was removed.
     - ``make cell-breakdown`` on build/bvh_builder at global route
       (runs/reports/top_cell_breakdown_grt.txt): 14,885 flops, 28,286 logic
       cells, 4,720 hold buffers, 1,999 hold buffers on scan paths, 12,580
       repair buffers, 2,966 run cells; on the routed build/bvh_builder of
       2026-12-24 (5_route.odb, 71,556 cells): 14,885 flops, 28,310 logic
       cells, 5,139 hold buffers, 1,894 on scan paths, 15,540 repair
       buffers, 1,232 scan-only buffers, 3,314 run cells
       (runs/reports/top_cell_breakdown_route.txt)
   * - C13
     - Each lane's reset register only sampled the main synchronised
       reset, so at power-up every lane ran for the first clock edge out of
       reset with arbitrary state. Sign-off's gate-level runs of
       build/bvh_builder's netlist failed 24 of 24 at the lane's assertion
       on ``chunks_held``. The first fix (18a620e) cleared the register
       from the synchronised reset, which never falls when the
       synchroniser itself powers up at 0: 17 of 30 random power-up seeds
       still failed.
     - medium
     - The register clears from the ``rst_n`` pin and takes the
       synchronised reset as its data, so the lanes enter reset with the
       pin and leave it a cycle after the main domain (338b95c). The six
       registers are off the scan chains.
     - ``make power-up`` (random, all-zeros and all-ones power-up state,
       12 of 12) and ``power-up-bad``; sign-off's gate-level runs on
       build/top_p3's synthesised netlist, 12 of 12, and on the synthesised
       and final netlists of the routed build/bvh_builder of 2026-12-24, 24
       of 24 (runs/reports/top_signoff_noeco.txt)
   * - C14
     - On build/bvh_builder's routed wires the worst setup paths ran from
       a register in the north-west strip through logic in the spine and
       back (-104.0 ps at SS, about 420 ps in two crossings of the lane
       row), or from u_load_north in the spine to lanes 4 and 5 (-63.0 ps).
       The placer had left u_load_north wholly in the spine and a fifth of
       u_pair45 and of the rebase of lanes 4 and 5 there.
     - high
     - Placement groups the cells under those instances with the logic
       whose whole cone ends at them or at lanes 4 and 5, takes out the
       buffers of timing-driven placement, and moves the group's cells
       that it left outside the strip into it (flow/top/strip_group.tcl).
     - runs/top_strip.rst: build/top_p2 at placement, +6.8 ps after repair
       with 825 nets in runs; build/top_p3 on the current RTL at global
       route, +0.6 ps at SS, -7.7 ps at FF, no overflow; not yet routed
   * - C15
     - Three builds of the workload offered back to back give 1.689
       primitives a cycle from the first accepted beat to the last
       ``out_last``, against 1.8. The workload run had measured one
       build's input phase (1.930). Each build's tail from ``in_last`` to
       ``out_last``, 453 to 455 cycles, takes no input, because builds never
       overlap (R3).
     - high
     - None yet. The workload run measures the sustained figure and the
       miss is listed. Meeting 1.8 needs the next build's intake to overlap
       the tail of the one before, a change of the architecture that gets
       the plan's review and a new layout.
     - ``workload`` (``FIGURE prims_per_cycle``), ``make throughput``,
       sign-off's goal on ``bench_prims_per_cycle``
