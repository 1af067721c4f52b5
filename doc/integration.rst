Integration notes
=================

The builder, ``bvh_builder``, is one hard block in each processing cluster.
It takes the sorted primitive stream from the memory fabric, returns the
hierarchy's nodes on a second stream, and is set up and read through a
configuration ring shared with the other builders. Its six lanes,
``bvh_lane``, are hardened inside it and are not seen by the chip. The ports
and their behaviour are given in the Interface chapter.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - ``bvh_lane``
     - ``bvh_builder``
   * - GDS
     - yes
     - yes, with the lanes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, SS (0.63 V, 100 °C), TT and FF, one corner a session
     - yes
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, modes ``func`` and ``shift``
     - yes
     - yes

The lane's abstract, ``bvh_lane.lef``, is written from its floorplan, since
pins and grid are fixed there. ``make lane-views-final`` writes its Liberty
views (``bvh_lane_slow.lib``, ``bvh_lane_typical.lib``, ``bvh_lane_fast.lib``)
from the routed lane, and ``make lane-gds`` its layout, beside ``6_final.v``,
``6_final.spef`` and ``6_final.sdc``. Each Liberty view is written from an
SDC that gives the clock ports no driving cell, so its arcs hold no driver
delay.

With the views come the bump and grid plan and the IR maps of both levels at
the peak workload. Every view is built by the Makefile from the
repository's own checkout and the installed tools. The views are not yet
signed off. The README states the sign-off status and lists every open item
with its figure, and until it reports a pass at both levels the views are
for floorplanning and early timing only.

Lane views
~~~~~~~~~~

The lane is placed six times inside the builder and is not seen by the
chip; its views are handed back so that the builder can be rebuilt and
checked on them. They come from build/bvh_lane, the lane rebuilt by make
from the committed files with the scripts of commit 293ab2d, and signed off
(SIGNOFF PASS bvh_lane) on the RTL of commit 338b95c, through whose bench the
lane is tested (README).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and mode
   * - ``bvh_lane.lef``
     - block of 160.704 × 207.36 µm, written from the floorplan, where pins
       and grid are fixed: 797 signal pins on the bottom edge on M5, VDD and
       VSS on M6
     - none
   * - ``bvh_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - setup and hold at every data input, two clock-to-output arcs at every
       output (latest, and earliest labelled ``sdf_cond : "early"``), clock
       insertion delay of ``clk``; checks carry the lane's derates, arcs none
     - SS, TT and FF, each written in a session of its own; ``func`` and
       ``shift`` merged, since ``scan_en`` is left free
   * - ``6_final.v``, ``6_final.spef``, ``6_final.sdc``
     - netlist with the eight SRAMs as instances, one extraction read at
       every corner, the flow's constraints
     - all
   * - ``constraints/bvh_lane.func.sdc``, ``bvh_lane.shift.sdc``
     - the sign-off constraints of each mode
     - ``func``, ``shift``
   * - ``6_final.gds``
     - layout; the SRAMs are drawn as their LEF pins
     - none

The lane has one clock, ``clk``, at 1.176 ns in ``func`` and 10 ns in
``shift``. Its port budgets are half the period on each side of the
boundary, counted from the mean clock arrival at the lane's registers:
588 ps for every input and output in ``func`` and 3.0 ns in ``shift``, with
0 ps of hold. The builder's tree is balanced to the lane's insertion delay
in these views. The lane's ``rst_n`` comes from a register beside it in the
builder, which is cleared by the builder's ``rst_n`` pin and releases the
lane one cycle after the builder's synchronised reset; the builder holds
``cfg_enable`` high while it is low, so that the lane's synchronous reset is
clocked. The lane's four scan chains (``scan_in[3:0]`` to ``scan_out[3:0]``,
shifted by ``scan_en``) are threaded into the builder's chains on ``clk``,
three lane chains to a builder chain (Scan).

Builder views
~~~~~~~~~~~~~

The builder's views come from build/top_v3, the routed top of the scripts
of commit 5c3c8e5 on the lane views of build/lane_v2. That top is not signed
off. Its ECO stage did not run, and its sign-off is open on setup, hold,
slew, clock skew, crossings, DRC and IR drop (README). ``make top-views``
writes the abstract and the Liberty models with the views script of the
commit that holds this note, and ``make top-gds`` the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and mode
   * - ``bvh_builder.lef``
     - block of 829.44 × 552.96 µm, 1,173 signal pins, VDD and VSS with
       their whole grid (M1 to M9), obstructions on every layer over the L only
     - none
   * - ``bvh_builder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - setup and hold at every data input, clock to output at every output
       but the 30 constant ``out_index`` bits, ``rst_n`` and ``test_mode`` to
       ``in_ready`` and ``out_valid``, clock insertion delay of ``clk`` and
       ``ring_clk``
     - SS (0.63 V, 100 °C), TT and FF; ``func`` and ``shift`` merged, since
       ``scan_en`` and ``test_mode`` are left free
   * - ``6_final.v``
     - netlist with the lanes and SRAMs as instances, no fill or taps
     - none
   * - ``6_final.spef``
     - one extraction with the kit's rules, read at every corner
     - all
   * - ``6_final.sdc``
     - the flow's constraints, both modes merged
     - both
   * - ``constraints/bvh_builder.func.sdc``, ``bvh_builder.shift.sdc``
     - the sign-off constraints of each mode
     - ``func``, ``shift``
   * - ``6_final.gds``
     - layout with the lanes' layouts; the SRAMs are drawn as their LEF pins,
       since the kit has no layout for them
     - none

The Liberty models carry no port environment. The flow's SDC drives every
input with a ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF, and
``write_timing_model`` keeps both in its arcs, so the chip would count them
a second time. The models are therefore written without the driving cell and
the load. Inputs are timed with the driving cell on the routed input wire,
whose resistance hides part of the wire's capacitance from the driver, and
the cell's delay into the model pin alone is then taken out of every check
and arc. The chip adds its own driver and load. The arcs have no derate, since the chip
derates them as it derates its own cells. A check is not derated by the
chip, so the checks are written with the level's derates in them. The models
have no clock uncertainty.

Setup and hold are single figures for each edge, counted from the ``clk``
or ``ring_clk`` pin. Since the clock tree is inside, the figures hold its
insertion delay (up to 1,293 ps at SS on ``clk``). At SS the ``in_data``
inputs need between -662 and -442 ps of setup and between 532 and 720 ps of
hold, and ``out_data`` follows the clock pin by 1,086 to 1,263 ps at 11.5 fF.
Each output has two clock-to-output arcs. The first is the latest path. The
second is the same table moved to the earliest path and labelled
``sdf_cond : "early"``, so that a timer keeps both and takes the earlier for
hold and the later for setup. The lane's views are written the same way.
``test_mode``, a mux select, has paths of both senses to ``in_ready`` and
``out_valid``, so those outputs get a positive-unate and a negative-unate
arc from it (the latter labelled ``"negative"`` and ``"negative early"``).
The figures in this section are those of build/top_v3's views, which had
only the latest arc; the earliest path was then up to 31 ps sooner at SS and
19 ps at FF. The views of the current script were checked on
build/bvh_builder's final database and wires (below); the views of the top
that is to be signed off have not yet been written.

The views were checked as a user reads them, with ``VIEWS_TOP_RUN`` naming a
folder that holds build/top_v3's database, netlist, SPEF and layout beside
these views, and ``VIEWS_LANE_RUN`` naming build/lane_v2. Each check was
also seen to fail on a bad input (``make views-lef-bad``, ``views-lib-bad``
and ``views-gds-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
   * - ``make views-lef``
     - places the abstract in a test die beside a blockage of the notch,
       with the kit's cells and the lane's abstract, and checks obstructions,
       pin edges and layers, the netlist's ports and a supply strap under
       every bump of the plan
     - passes
   * - ``make views-lib``
     - times each corner's model in a wrapper and the flat netlists of the
       top and lanes with their SPEF, with the same clocks, driver and load,
       and compares every port's slack (5 ps allowed)
     - passes on build/bvh_builder at SS, TT and FF; failed on build/top_v3
       with the earlier script, see below
   * - ``make views-gds``
     - reads the layout against the abstract: bounding box, the L's edges,
       nothing in the notch, every pin rectangle drawn and every signal pin
       labelled
     - fails on build/top_v3, see below

The Liberty check gives the following largest differences (model less
flat, ps), on build/top_v3 with the script of that time and on
build/bvh_builder with the current one.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - every input and output on build/bvh_builder
     - -0.7 to +3.8
     - -0.9 to +2.5
     - -0.8 to +1.4
   * - build/top_v3 from here on: setup and hold at every other input
     - within 5
     - within 5
     - within 5
   * - clock to output, latest
     - +0.8
     - +0.8
     - +0.8
   * - clock to output, earliest
     - +31.1
     - +23.0
     - +18.5
   * - ``scan_en`` setup
     - +27.9
     - +44.8
     - +40.8
   * - ``test_mode`` setup
     - -22.6
     - -21.0
     - -16.9
   * - ``ring_update`` setup and hold
     - ±9.2
     - ±7.2
     - within 5
   * - ``rst_n`` to the outputs, earliest
     - +24.7
     - +17.5
     - +14.1

On build/top_v3 the earliest clock to output was the single table
described above. On build/bvh_builder, with the earlier script, the checks
of ``ring_rst_n`` and ``ring_capture`` missed by up to 15.7 ps (hold at SS)
because their long input wires were timed with the driver's slew alone,
and ``test_mode`` setup by 23.5 ps because of its single non-unate arc.
The rows of build/top_v3 from ``scan_en`` on were not traced to their paths.
The layout
check fails on one shape. The floorplan's placement blockages are streamed
on layer 31/0, which is not a layer of the kit, and one of them covers the
notch. No mask layer has a shape in the notch. The die area marker (235/0)
is the bounding box, as the LEF's size is, and VDD and VSS carry no label.

To place the builder, the chip must:

- place the builder's origin 25 µm west and 25 µm south of a chip bump, so
  that its 64 VDD and 64 VSS bumps (Bumps) fall on the chip's grid, and
  leave the notch to the L1 cache,
- balance its clock tree to the insertion delay in the Liberty models, and
  meet the port budgets of Clocks and resets, which count from the mean
  clock arrival at the port registers rather than from the pin,
- release ``rst_n`` and ``ring_rst_n`` as Clocks and resets says, and hold
  ``scan_en`` and ``test_mode`` low outside test (Scan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Timing
   * - ``clk``
     - main clock
     - 1.176 ns (850 MHz), 10 ns in scan shift
   * - ``ring_clk``
     - configuration ring clock
     - 5.0 ns (200 MHz), asynchronous to ``clk``, 10 ns in scan shift
   * - ``rst_n``
     - main reset, active low
     - asynchronous, synchronised inside
   * - ``ring_rst_n``
     - ring reset, active low
     - asynchronous, synchronised inside

The two clocks need no phase relation, and either reset may be applied
alone. Both clocks must run while their resets are asserted, because the
logic behind the synchronisers resets synchronously. Each domain leaves
reset two cycles of its clock after its pin rises. The first build is
accepted after the main side has taken a copy of the settings, at most 10
ring clock cycles later.

The port budgets below are the time the chip may use outside the block,
counted from the mean clock arrival at the port registers. The input
budget allows for the memory fabric being across the cluster. Every stream
and ring port is registered next to its pin, so the Liberty views give delays
well inside these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``in_*``
     - 590 ps
     - 3.0 ns
   * - ``out_*``
     - 530 ps
     - 3.0 ns
   * - ``ring_*``
     - 2.0 ns
     - 3.0 ns

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 10 fF.

Outline and the L1 cache
------------------------

The builder is an L. Its bounding box is W × H with W = 1.5 H, about
800 × 533 µm in the first cut, and the exact figures are in the LEF. The
north-east quarter of the box (W/2 × H/2) is the notch, where the cluster's
L1 cache is placed. The builder has no cell, wire, strap or bump in the
notch on any layer, and the LEF's obstructions cover only the L, so the
cache can be placed in the notch against both inner edges. The lanes along
those edges (lanes 2, 3 and 5) and the SRAM column draw part of their
supply from bumps to the south and west of the notch.

The stream pins, ``clk`` and ``rst_n`` are at the centre of the south edge
of the long arm, facing the memory fabric, on M5. The pins of scan chains 0
to 7 are on the same edge, each pair under the strip of the die that its
chain runs through. The ring pins, ``scan_en``, ``test_mode`` and chain 8
are on the west edge, on M4. The builder routes signals on M1 to M7,
and M8 and M9 carry its supply mesh over its own area only.

Bumps
-----

The builder's bumps stand on a 50 µm grid offset 25 µm from the bounding
box's south-west corner, wherever a bump's pad lies wholly over the
builder, and there is none over the notch. VDD and VSS alternate in a
checkerboard, and the bump and grid plan gives the rail and position of
every bump. The block must be placed so that this grid falls on the chip's
bump grid. The block's IR figures take the bumps as ideal sources, so the
drop in the bumps and package is the chip's to budget.

Configuration ring
------------------

The builders of a GPU share one ring. ``ring_out`` of one builder drives
``ring_in`` of the next, and ``ring_clk``, ``ring_rst_n`` and the three
strobes (``ring_shift``, ``ring_capture``, ``ring_update``) go to every
builder alike. Each builder adds 12 bytes, so eight builders make a chain of
96 bytes. After a capture, the first byte out of the chain is byte 0 of the
builder nearest its end. An update copies bytes 0 and 1 of every builder at
once, so settings are written by capturing the whole chain, shifting it
round with the new values in place and then updating.

The path from one builder's ``ring_out`` to the next builder's ``ring_in``
must fit in one ``ring_clk`` period together with the two builders' port
delays from their Liberty views. Hold on that path depends on the skew of
``ring_clk`` between the builders, which is the chip's clock tree.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - shifts every chain and opens every clock gate
   * - ``test_mode``
     - takes both resets straight from their pins
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains on ``clk``, each through three lane chains
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain on ``ring_clk``

Chains shift at 100 MHz on both clocks. The scan flops have only an
inverting output, so a chain may invert its data. The chain lengths and
their inversion can be read from the netlist.

In functional operation the integrator must hold ``scan_en`` and
``test_mode`` low. The ``func`` timing views assume both low, and the
``shift`` views assume both high.
