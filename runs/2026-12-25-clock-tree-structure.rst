Clock tree built from the floorplan
===================================

Release 1.0's tree came from the stock builder over every ``clk`` sink at
once, with the ``clk`` pin in the north-west corner. Its skew (577 ps routed)
and SRAM advance (0.592 ns routed) missed the plan, and four attempts had
tuned the builder without changing the tree's structure. This run replaces
the structure. The RTL, the bench, the outline and the locked limits are
unchanged.

Structure
---------

- ``flow/pin_constraints.tcl`` places ``clk`` on the west edge halfway
  between the 2nd and 98th percentile of the flip-flops' heights, gated ones
  included: y = 835.38 um, where release 1.0 had 1,704.78 um.
- ``flow/clock_taps.tcl`` (before the tree) splits the sinks by floorplan
  region, each about 300 um on a side: the band in eight columns and four
  rows, each side strip and the spine in three, and each half of a channel
  in three. Each region gets one tap
  for its ungated flip-flops, and one tap for every group of up to eight
  clock gates within 400 um. Below each flip-flop tap, and below a root
  buffer beside each clock gate, the flip-flops hang in levels: leaves
  (``sg13g2_buf_8``) of up to eight within 100 um, and groups of up to eight
  leaves or groups above them (``sg13g2_buf_16``), so that all flip-flops of
  a tap or gate sit at the same depth. The stock builder builds ``reg_clk``
  alone (``-clk_nets``).
- ``flow/clock_trunk.tcl`` (after the tree) builds a trunk of
  ``sg13g2_buf_16`` east along the pin's row, one branch per region from the
  nearest trunk stage to the centre of its taps, fan buffers there, and one
  branch per SRAM column to a column buffer on the spine's edge. Trunk,
  branches and fans have a buffer at least every 400 um. Delay runs of
  ``sg13g2_buf_2`` and ``sg13g2_buf_4`` in front of each tap, clock gate
  and column buffer then balance the tree to the latest point without a run,
  with the SRAM columns 0.8 ns ahead. The balance uses the wire values of
  Metal3 to Metal5. Trunk, branch, fan and SRAM nets get a rule of double
  spacing, and clock nets that drive buffers are routed on Metal3 to Metal5.
- ``constraints/huallaga_reg.sdc`` sets a design slew limit of 1.0 ns
  (below the 1.263 ns index of the cells' slow tables).

Trials at the tree stage
------------------------

Each trial ran the tree on the placement of the clean build of 219df69
(release 1.0's design), with ``clk`` moved to y = 835.80 um, and was timed
at the slow corner on the placement estimate (late arrival, the flow's
``flow/clock_report.tcl``). Release 1.0's own ``4_cts.odb`` of that build
reads 3.474 ns mean, 0.620 ns spread and 0.408 ns from the 1st to the 99th
percentile on the same measure.

.. list-table::
   :header-rows: 1

   * - Structure
     - Mean (ns)
     - Spread (ns)
     - p1 to p99 (ns)
     - What it showed
   * - hub in the middle, equal stage count on every branch, 300 um stages
     - 3.932
     - 0.368
     - 0.296
     - Balance took every tap up to the latest one and past it, because a
       ``sg13g2_buf_2`` stage costs 125 ps at the slow corner, not the 70 ps
       first assumed. Short branches with a full stage count add delay that
       the runs must then match.
   * - trunk along the pin's row, one branch per tap, gate taps of eight
     - 3.033
     - 0.366
     - 0.271
     - The target rose each round, since a run that overshot became the
       new latest point.
   * - target fixed in the first round, runs counted at their built delay
     - 2.886
     - 0.477
     - 0.172
     - The latest points are the gates in the east strip, about 2.7 mm
       from the pin. Below their gates the builder put three levels of
       ``sg13g2_buf_16``.
   * - own gated trees with ``sg13g2_buf_8`` leaves, fans on the branch net
     - 2.839
     - 0.409
     - 0.203
     - Latest points now the east strip's gates and the east SRAM column
       (2.848 ns with the advance).

Runs of the head's flow
-----------------------

These ran ``make cts`` and ``make grt`` at five threads, all four on one
``3_place.odb`` of the head's flow (``clk`` at y = 835.38 um, design slew
limit set). Run 3 was stopped after the tree. The figures are the flow's own report (``flow/clock_report.tcl``): late
arrival at the slow corner, on the placement estimate after the tree and on
the global-route estimate after global route. Release 1.0's tree, timed the
same way on ``4_cts.odb`` of the clean build of 219df69, reads 3.474 ns
mean, 0.620 ns spread and 0.408 ns from p1 to p99.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Mean (ns)
     - Spread (ns)
     - p1 to p99 (ns)
     - SRAM advance (ns)
   * - 1: regions of four by two, flow's clock wire estimate
     - tree
     - 2.922
     - 0.322
     - 0.154
     - 0.80 to 0.90
   * -
     - global route
     - 2.797
     - 0.456
     - 0.312
     - 0.84 to 0.96
   * - 2: regions of about 300 um, Metal3 to Metal5 wire values
     - tree
     - 2.838
     - 0.277
     - 0.145
     - 0.80 to 0.84
   * -
     - global route
     - 2.908
     - 0.311
     - 0.159
     - 0.84 to 0.89
   * - 3: run 2 with a delay run at every early leaf buffer
     - tree
     - 2.873
     - 0.408
     - 0.349
     - not read
   * - 4: run 2 with levels of its own below every tap and gate
     - tree
     - 2.787
     - 0.216
     - 0.120
     - 0.77 to 0.81
   * -
     - global route
     - 2.843
     - 0.243
     - 0.145
     - 0.81 to 0.85

Run 1 showed why the tree must be balanced on the right wire values. Global
route read each tap earlier than the placement estimate in proportion to the
trunk between it and the pin: the east strip's taps 0.22 ns earlier, the
taps near the pin no earlier, while the subtrees below the taps moved by
less than 0.04 ns. The flow's clock wire estimate (1.45 ohm/um) was fitted
on the old tree, routed mostly on Metal2 and Metal3 with many vias, where
this trunk runs on Metal3 to Metal5. Run 2 balances on those layers' values
(0.44 ohm/um) and moved by only 0.07 ns at global route, evenly.

In run 2 the taps' means lie within 0.17 ns at global route, but three taps
built by the tree builder (``band_2_1``, ``band_2_3`` and ``strip_west_0_0``)
each have a few flip-flops about 0.2 ns before the rest, and some gated
groups end 0.1 ns late. Those set the spread.

Run 3 tried to close that with one more round: every leaf buffer whose
flip-flops arrive more than 40 ps before the 98th percentile of the leaves
got a delay run of its own. It set 2,288 runs on 3,285 leaves, lifted the
earliest flip-flops from 2.652 to 2.778 ns, but sent others to 3.186 ns
(``u_sad_array.slice``), so the spread rose from 0.277 to 0.408 ns at the
tree stage. The round was taken out. Why those leaves overshot (a run's
first stage is 125 ps, and over 2,000 new cells were legalized into the
band) was not traced.

Run 4 removes the cause instead. The early flip-flops of run 2 hung one
level higher in the tree builder's subtrees than their neighbours (for
example ``u_sad_array.partial_high[11][5]``, two buffers below its tap and
0.2 ns before the tap's mean). Run 4 builds every tap's and every
gate's flip-flops in levels of its own, all at one depth: leaves of up to
eight flip-flops within 100 um, and groups of up to eight above them. The
stock builder now builds ``reg_clk`` alone. This is the head's flow.

.. list-table:: Global route of runs 2 and 4 against release 1.0's (clean build of 219df69)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 2
     - Run 4
   * - Setup WNS / hold WNS after global route repair (flow metrics)
     - -0.133 / +0.024 ns
     - -0.082 / +0.048 ns
     - -0.224 / +0.050 ns
   * - Hold buffers inserted, tree stage and global route
     - 1,576 and 426
     - 79 and 46
     - 56 and 11
   * - Clock buffers (by master)
     - 3,965: 3,954 ``buf_16``, 11 ``buf_8``
     - 5,510: 1,364 ``buf_16``, 2,899 ``buf_8``, 586 ``buf_4``, 661 ``buf_2``
     - 5,354: 1,023 ``buf_16``, 3,210 ``buf_8``, 427 ``buf_4``, 694 ``buf_2``
   * - Standard-cell area
     - 1,732,780 um2
     - 1,727,520 um2
     - 1,713,560 um2
   * - Global route overflow
     - 0
     - 0
     - 0

.. figure:: 2026-12-25-clock-tree-run4.png
   :width: 640
   :alt: Trunk along the pin's row, branches into the regions, SRAM branches up the spine

   Run 4 after global route (``make clock-picture``, lines from driver to
   load since nothing is routed in detail). Release 1.0's tree is drawn the
   same way in ``2026-12-25-clock-tree-1.0.png``.

Run 4's worst setup path after global route ends at ``u_ref_fill.ref_ready``
(-0.214 ns in the repair's last line), and after the tree at the enable of a
window-store clock gate (-0.213 ns). Both are worse than run 2's. Timed on
run 4's ``5_1_grt.odb`` with the global-route estimate, the first path runs
from ``u_ref_fill.fill_last`` (clock at 2.846 ns) through a chain of six
``rebuffer`` cells that the repair added, and is captured at 2.569 ns, 0.28 ns
earlier than its launch, by a flip-flop on another leaf. The routed ECO
stage of the flow repairs setup on the extracted database, so neither is a
sign-off figure yet. The reset's recovery path from ``u_core_reset.stage2``
now runs through a tree of twelve buffers built to the slew limit and meets
recovery with 1.455 ns to spare.

The design slew limit costs the placement's repair 2,708 slew fixes and
11,377 buffers (733 and 7,900 without it), and 30 minutes at five threads
(4 minutes at fourteen without it). After placement no data pin is over
1.0 ns (worst 0.912 ns), where release 1.0's placement had 2,455 over it
(worst 1.99 ns), on the placement estimate at the slow corner.

Not checked
-----------

- Nothing here is routed in detail or extracted, and no sign-off run was made.
  The figures are the flow's estimates, and the skew target is judged on the
  sign-off extraction of the final database. The kit ECO was not run on
  this tree.
- The trunk's stages are 400 um apart, not about 200 um. At the slow corner
  200 um stages would spend about 1.9 ns in the trunk to the east strip, and
  the insertion would come out above release 1.0's.
- Clock power, the typical-corner clock pin slew and the fast-corner figures
  were not measured on these runs.
