Clock tree: gate clones and the skew breakdown
==============================================

The clean run of 5765062 failed the clock slew limit at the typical corner
(501 ps against 150, 215 of 14,030 pins) and missed the plan's skew and
SRAM advance (881 ps against 150, and 0.585 ns against 0.6 to 1.0).

Skew by subtree
---------------

``scripts/clock_arrivals.tcl`` writes the arrival of every clock pin and
the clock gate above it, and ``scripts/clock_breakdown.py`` groups them. On
the clean run's final database with the sign-off SPEF at the slow corner
(ns):

.. code-block:: text

   group                                    pins     min      p5    mean     p95     max
   u_window_store.g_chain[*].u_gate.u_icg   4608   2.620   2.751   2.807   2.854   2.899
   ungated flip-flops                       4165   2.073   2.734   2.859   3.146   3.310
   u_sad_array.g_quad[*].u_quad_gate.u_icg   984   3.079   3.120   3.245   3.390   3.546
   u_sad_array.u_accumulate_gate.u_icg       273   3.159   3.267   3.292   3.313   3.323
   u_peak_fit.u_copy_gate.u_icg              273   3.076   3.192   3.205   3.215   3.216

The late tail was the SAD array's quad gates. Each drove 96 flip-flops
spread over 1.4 by 0.9 mm (every quad register feeds slices all over the
array), and the tree builder gave each gate 16 leaves of six sinks with
leaf nets of up to 869 um. Those leaves were also the slew misses. The
early pins below 2.4 ns are the SRAM clock pins, which are meant to lead.

Fix
---

af5193d clones a clock gate whose flip-flops spread beyond 300 um, one copy
per group of a recursive median split, placed at the group's centre
(``flow/cts_prepare.tcl``). On the head's placement 30 gates got 358 more
copies. 198cd4d had already put a buffer beside each SRAM clock pin.

After the tree of the clean run of 2e29186 (placement estimate with the
project's wire model, slow corner), every gated group lies within 3.13 to
3.54 ns. The ungated flip-flops now set the spread, and they do so by place:

.. code-block:: text

   ungated flip-flops in 400 um squares: mean 3.24 to 3.33 ns below y = 1,200 um,
   3.45 to 3.65 ns above it, in the macro block's channels
   latest: u_bank_array.g_bank[4].bank_data[53] at 3.768 ns (x 938, y 1576)

The flip-flops between the SRAM columns reach the tree through the
channels, 0.3 to 0.45 ns after the band below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of 5765062
     - Clean run of 2e29186
   * - Clock slew, typical corner (sign-off ``clocks``)
     - 501 ps, 215 pins over 150
     - 418 ps, 4 pins over (bank array channel flip-flops)
   * - SRAM clock pin slew, fast corner (sign-off ``electrical``)
     - 0.426 ns against 0.38 (banks 1 and 5)
     - within the limit
   * - ``clk`` skew after the tree, slow (``scripts/figures.py``)
     - 803 ps
     - 801 ps
   * - ``clk`` skew, final database, slow
     - 881 ps
     - 854 ps
   * - SRAM clock advance, final database, slow
     - 0.585 ns
     - 0.589 ns (0.956 ns after the tree)

Three attempts have now missed the 150 ps skew target: the stock tree with
level balancing (803 ps after the tree, 881 ps routed), a balance step that
delayed early subtrees (527 ps after the tree, 877 ps routed, taken out in
bfbb1c8), and the gate clones (801 ps after the tree, 854 ps routed). The
remaining cause is the macro block's channel flip-flops, which the tree
builder reaches 0.3 to 0.45 ns late, and routing, which slows the SRAM
column branches more than the flip-flops' tree. Both stay listed in
``signoff/pending``.

Not checked
-----------

- The figures after the tree for 2e29186 come from its ``4_cts.odb`` with
  the placement estimate. Before 4c9023b ``scripts/figures.py`` timed such a
  database with the platform's wire model, which is why the 801 ps there
  differs from the 679 ps spread of the breakdown above.
