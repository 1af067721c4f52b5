Landing checks: the top's early constraint check and the throughput miss
========================================================================

Early check of the top on its placed database
---------------------------------------------

CI ran the top's early check on the synthesized netlist, with the lane's
Liberty given as the routed lane's views, which a clean clone does not
have before its lane is routed. The six lanes were then black boxes, and
the check said so:

.. code-block:: text

   PASS  constrained  12 of 12 items passed, 32 s
           note: there is no Liberty yet for bvh_lane (build/bvh_lane/bvh_lane_slow.lib), so its paths,
           unconstrained endpoints and unclocked registers were not judged

The check now runs after the top's placement, on build/bvh_builder/3_place.odb,
with the placed lane's views (``make top-early``, which passes
``-D lane_views=bvh_lane_place``). The lane's placement writes a typical
placed view beside the slow and fast ones for it. On the tree of 2026-12-24
the check passes with 19 constrained items and 68,078 timed endpoints,
against 12 items and no lane paths before.

Bad input. One line added to the functional SDC bounds ``ring_in[0]`` to
``u_lane3/ld_data[0]``, a path that does not exist. The old step passed it
with a note, and the new one fails:

.. code-block:: text

   old: PASS  exceptions   2 of 2 items passed, 42 s
          note: no path matches yet, perhaps for want of a macro's Liberty or the scan chains:
          set_max_delay at constraints/bvh_builder.func.sdc:84
   new: FAIL  exceptions   2 of 3 items passed, 71 s
          fail paths: 1 of 21 exceptions match no path in any mode: set_max_delay at
          constraints/bvh_builder.func.sdc:84

A false path to ``u_lane3/ld_data[*]`` with a written reason passes both
steps: the early check only notes that a false path inside one clock needs
the project's proof, and the whole run judges it.

Throughput over builds back to back
-----------------------------------

The workload run now offers the workload case three times back to back and
prints the sustained figure. ``make throughput`` gives the target to the
run:

.. code-block:: text

   workload build 1: 6144 primitives in 3184 input cycles, 1.930 per cycle; out_last 453 cycles after in_last; next first beat taken 2 cycles after out_last
   workload build 2: 6144 primitives in 3184 input cycles, 1.930 per cycle; out_last 455 cycles after in_last; next first beat taken 2 cycles after out_last
   workload build 3: 6144 primitives in 3184 input cycles, 1.930 per cycle; out_last 453 cycles after in_last
   workload: 18432 primitives in 10915 cycles from the first accepted beat to the third out_last
   FIGURE prims_per_cycle 1.689
   THROUGHPUT FAIL, 1.689 primitives a cycle against at least 1.8

With a target of 1.6 the same script prints ``THROUGHPUT PASS``.

A first version failed the sign-off run itself below 1.8. Sign-off then
dropped the run's figures, so the goal and the power window had nothing to
read, and the mutant check stopped before drawing a mutant:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 37 s
   ERROR mutants      0 of 1 items passed, 175 s
           error run: with no mutant on, run test=workload of bvh_builder_tb does not pass on the RTL as Yosys reads it
   figures: bench_cycles=3367

The sign-off run therefore carries the figure and the goal
``bench_prims_per_cycle`` holds it to 1.8, while the target fails
``make throughput``. Both stand on signoff/pending. CI's ``listed_step``
passes an own check with a row there while it fails, and fails once it
passes. Run by hand on ``false`` and ``true`` with and without a row, it
gave MISS, FAIL, FAIL and PASS.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - ``FIGURE prims_per_cycle``
     - 1.93, one build's input phase
     - 1.689, three builds back to back
   * - ``FIGURE cycles`` (workload run)
     - 3,869
     - 11,148
   * - twelve bench runs in Verilator
     - 6.1 s
     - 8.3 s
