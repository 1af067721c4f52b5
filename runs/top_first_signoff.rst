Top, first full sign-off
========================

The first full ``signoff run`` of ``bvh_builder`` judged build/top_v3 (scripts
of commit 5c3c8e5; detailed route with no marker, final stage without ECO,
GDS with the third lane's layout; runs/top_route.rst) on the views of the
signed-off lane in build/lane_v2:

.. code-block:: text

   signoff run signoff/bvh_builder.toml -D top=build/top_v3 -D lane=build/lane_v2 -j 10 \
     --out build/signoff/top_v3

It was started five times. The first run, at the end of the previous
session, was stopped with the session. The second (configuration of
80dd4b6, six jobs) was killed by the kernel for memory after 60 minutes, with
the flow's ECO, a global route and two probes beside it: the sign-off's own
process held 18 GB and each timing session up to 11.5 GB. The third (three
jobs) was stopped after 100 minutes, since its DRC, 930 windows at three at
a time beside a global route, would have taken about six hours more. The
fourth (ten jobs, configuration and SDC of c1f2b82, pending rows for all
but DRC) ran to its end in 72 minutes beside one global route; its lines
are in runs/reports/top_first_signoff.txt. The fifth, with the DRC row added
and ``--record``, is the recorded run (below).

What the first runs found, and what was changed
-----------------------------------------------

``structure`` failed on 30 constant outputs, ``out_index[17]`` to ``[31]``
and ``[49]`` to ``[63]``. A node number is the 16-bit bank-set base plus an
8-bit local index, at most 17 bits, and the node record's 32-bit index
fields keep their upper bits zero by format. They are listed under
[[allow]] with that reason (80dd4b6), and structure passes.

``equiv`` and ``rtl`` failed on the 24 lanes' ``scan_in`` pins, which the
top's scan stitch drives from its own chains after synthesis, and ``rtl``
also on 4,147 registers' next states and ``out_valid``. [[inserted]]
takes only port names for ``ports``, but its ``hold`` takes INSTANCE/PIN:
the lanes' scan inputs are held at 0 in the functional comparison, where a
lane's scan inputs reach nothing since its ``scan_en`` is the top's.
Both checks pass (``--only`` runs and the third run); the register
differences went with the scan inputs.

``crossings`` failed on 76 crossings that no entry named. The top's
synthesis numbered its registers (``_60197_``), unlike the lane's, which
names each after its signal, so the entries' name patterns reached only
the handshake flops whose output nets kept names. The same numbering hid
the first stages of the synchronisers from the scan stitch, which reads
instance names to keep a chain from ending on one, and chain 1 ends on
``u_config.u_ring_active_sync.stage1``. The synchroniser entry's pattern
``u_config.*acknowledge*`` named no signal: the RTL says ``ack``. Synthesis
now keeps register names (4dd5c20); the entries name the request,
acknowledge and ring-active levels as synchronised and the held settings
and status words as qualified. On build/top_v5's placement (the new
synthesis, 39,372 cells) ``signoff run --only crossings`` passes, 5 of 5
items. build/top_v3 keeps its numbered names, so its crossings stay on the
pending list.

``slack`` failed first at -644.6 ps at SS on ``rst_n`` to ``_49678_/A2``,
an input of the reset synchroniser's test-mode mux. The case analysis of
``test_mode`` turns that arc off, so the path stops at the pin with no
capture clock, and the one-cycle bound of ``set_max_delay 1176 -from
[get_ports rst_n]`` was held against the launch latency of the register
that the input delay counts from (about 1,000 ps) plus 590 ps. The bound
now ends at the registers' asynchronous pins (c1f2b82); ``rst_n`` reaches
both synchroniser flops with 441 ps to spare before extraction, and flat
timing's worst path moved from -618.6 ps to -370.2 ps.

``ir`` could not run: "power.sources: ['M9', 21.875, 21.875] lies on no wire
of VDD". The bump plan puts VSS straps on the bump lines and VDD half a
pitch off, every 6.25 um; build/top_v3's M8 and M9 straps lie 2.325 um off
(VDD at 5.45 um and on, VSS at 2.325 um and on), since pdngen places the
first VDD strap's centre half a pitch past the core origin plus the offset,
and the offset was computed for its edge. The offset is now computed for the
centre, and the grid stage checks every M8 and M9 strap against the plan's
centres, failing the stage otherwise: 441 straps on the plan on build/top_v5's
floorplan, and all 441 off with the old offset (70bb5d7). The grid of
build/top_v3 is not rebuilt, so its IR drop stays unmeasured.

Third run
---------

The fourth run passes 23 checks (lock, size, design, structure, bench,
coverage, equiv, gatesim, rtl, mutants, placement, lvs, power, grid,
parasitics, corners, macros, exceptions, constrained, sdc, routing, levels,
goals) and ends SIGNOFF FAIL on drc, whose row was not yet written, and
record, since runs/signoff.csv had no row for the top; the rest that fails
is on signoff/pending:

- slack: -218.8 ps at SS (1,068 of 30,728 endpoints), worst ``_68525_/QN``
  to ``u_lane5/ld_data[193]``, and -26.1 ps at TT; hold -55.9 ps at FF (306
  endpoints), -29.2 ps at TT and -11.1 ps at SS, worst on scan paths
  (``_68840_/QN`` to ``_68520_/SI``). The routed top had no ECO.
- electrical: 1,714 pins over 320 ps at SS, worst ``wire36475/A`` at
  1,035 ps. Its net, net38908, is one of the nets that cross the lane row;
  the global route stage held it to M4 to M7, and repair_timing's own
  reroute took it to M3 (runs/top_route.rst).
- clocks: port skew 111.8 ps at SS against 58.8 ps (98 of 1,628 port
  registers; a reset synchroniser that the tree stage moved to an early
  leaf is the earliest), 80.7 ps at TT and 67.9 ps at FF; 18 clock pins
  over 60 ps at TT, worst ``_60928_/CLK`` at 234 ps.
- crossings: 76 crossings without an entry and the two entries' items, under
  the numbered names (above).
- drc: 68 markers of M4.S.2, 40 nm spacing on M4, in the 930 of 4,648
  windows that the deck drew, all at x = 791.448 to 791.472 um on the west
  edge of ``u_upper_builder.u_root_memory``. The window's shapes show the
  kit's fakeram7_256x256 abstract: its M4 signal pins span 0 to 0.024 um
  from the macro's edge and its M4 supply straps start at 0.048 um, 24 nm
  apart. The GDS draws a macro without layout from its LEF pins, supply
  pins included; the lane's fakeram7_64x256 starts its straps at 0.096 um,
  60 nm from its 36 nm pins, and its DRC passed. No wire of the top is
  involved. 938,214 markers in 17 rules that stock blocks also break are not
  judged.
- ir: could not run (above).

Power is 226 mW at the workload, each lane counted at its own 29.1 mW.
The routing check's own detailed-route checker passes, 6 of 6 items.

Recorded run
------------

The fifth run, with the pending list of f67d92d and ``--record``, wrote the
top's 17 figures to runs/signoff.csv and ended:

.. code-block:: text

   signoff run signoff/bvh_builder.toml -D top=build/top_v3 -D lane=build/lane_v2 -j 10 --record \
     --out build/signoff/bvh_builder
   ...
   OPEN  drc          3 of 4 items passed, 2190 s
   OPEN  ir           0 of 2 items passed, 2262 s
   OPEN  electrical   7 of 13 items passed, 2461 s
   OPEN  slack        34 of 42 items passed, 2464 s
   OPEN  clocks       11 of 16 items passed, 3315 s
   PASS  routing      6 of 6 items passed, 4103 s
   SIGNOFF OPEN bvh_builder (not signed off): 23 passed; open: crossings, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its failing items are those of the fourth run, word for word but for the
folder names, each now under a pending row. It took 69 minutes with ten
jobs beside the tree stage and global route of build/top_v5 and a CI run.

The project's own checks at the top
-----------------------------------

Flat timing ran on the fourth run's folder (both netlists and all SPEFs in
one sta session a mode and corner, 3 minutes and 5.2 GB a session):

.. code-block:: text

   mode   corner check    flat WNS   flat TNS   lane WNS   lane TNS    top WNS    top TNS  (ps)
   func   SS     setup      -370.2  -111655.7        9.9        0.0     -218.8   -47210.0
   func   SS     hold        -38.2      -77.7       23.9        0.0      -11.1      -39.5
   func   FF     setup         6.6        0.0      244.8        0.0       75.1        0.0
   func   FF     hold        -76.5   -11187.8       10.0        0.0      -55.9    -2794.0
   shift  SS     setup      2377.5        0.0     6421.9        0.0     2351.6        0.0
   shift  SS     hold        -38.2      -77.7       23.9        0.0      -11.1      -39.5
   shift  FF     setup      3054.0        0.0     6656.8        0.0     2997.2        0.0
   shift  FF     hold        -76.5   -11187.8       10.0        0.0      -55.9    -2794.0

It fails on five of its eight figures. Flat setup at SS is 151 ps worse than
the top's own: the worst path ends at ``u_lane5/u_load_port/beat_data[193]_reg``
inside the lane. The top's INVx2 drives the lane-crossing net with 344 ps
of slew, and inside the lane the input's hold buffer (HB4xp67) then takes
315 ps; the lane's Liberty view put 228 ps of setup time at the pin for that
slew, 151 ps less than the flat path. Flat hold at FF counts 1,083 endpoints against the top's 306.
Its first run, on the SDC before c1f2b82, gave -618.6 ps on the ``rst_n``
path into the synchroniser's test-mode mux (above).

The IR maps script fails at the top, since the sign-off's IR check wrote no
voltages there, and passes the lane (VDD 0.338%, VSS 0.362% against its
0.4% share). The scan shift through the nine chains of build/top_v3's final
netlist, with the third lane's final netlist in each lane, passes (eight
chains of 4,435 to 4,437 flops and one of 193, 13,503 bits each).

The flow's ECO on the routed top
--------------------------------

The ECO stage had not run on a routed top. On a copy of build/top_v3
(build/top_v3e, six threads) its repair on the extracted parasitics
inserted 491 buffers on 764 nets for slew, found setup -181.7 ps at 553
endpoints and could not repair it (RSZ-0062, with makeBufferedNet failing,
RSZ-0075, on the QN pins of several flops), and inserted 571 hold buffers (hold -57.5 to
-36.2 ps by its own estimate); its repairs estimate the nets they change
with no parasitics (EST-0027), as in the lane's ECO. It then spent over 70
minutes in the incremental global route of the 9,395 nets that it had
touched, without finishing, and was stopped to give the sign-off memory.
It was neither timed nor routed, so it gave no figures; an ECO of the
routed top needs either far fewer touched nets or a route of them that
does not run the whole incremental global route, which was not tried.

The next build: build/top_v5
----------------------------

build/top_v5 is built from the new synthesis (4dd5c20), the grid on the
plan's centres (70bb5d7) and, at global route, repair_timing kept off the
1,399 marked lane-crossing nets (a3dd971), on the third lane's views. Its
clock tree gave -3.1 ps setup and -144.8 ps hold before global route. Its
first global route has no overflow, -307.3 ps setup, -2.4 ps hold, 422 slew
misses and 69,794 cells; 719 of the marked nets still carry M2 or M3 wire
(72 of 197 mm). The worst path starts at
``g_rebase[4].u_rebase.u_lane_skid.main_valid_reg``, whose clock came at
1,285 ps against the tree's mean of 914 ps: the short branch chain beside
lane 2 had its one repeater at the spine corner, where the last of 44 delay
buffers, a BUFx2, drove the run with 169 ps of slew. The repeater now
stands beside the port (4877932), and the tree stage and global route were
run again: no overflow, -189.4 ps setup, -9.7 ps hold, 378 slew misses and
69,886 cells. The worst path still starts at the same flop
(``u_pair45.u_queue.main_data[64]_reg``, -189.4 ps), and the top's flops
still reach 1,315.6 ps against a mean of 899.4 ps, so the repeater's place
was not the whole cause; this was not read further. The next worst paths
are clock-gate enables: ``out_ready`` to ``u_out_port.u_gate`` (-162.4 ps,
-235.1 ps on the first route) and the input port's main gate (-230 to
-252 ps on the first route). Its reports are kept in
build/top_v5/reports_grt1, with an excerpt in runs/reports/top_v5_grt.txt.

