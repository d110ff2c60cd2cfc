Clock tree routed, and trimmed by cell size
===========================================

This record follows ``2026-12-25-clock-tree-structure.rst``. It routes run 4
of that record in detail, judges it with the sign-off command's timing
checks, and adds a trim of the tree by cell size (run 5). The RTL, the bench,
the outline and the locked limits are unchanged.

Run 4 routed
------------

Run 4's ``5_1_grt.odb`` (the head's flow before the trim) was routed in
detail in a clone of 395b9da with the flow's ``do-5_2_route``,
``do-5_3_fillcell``, ``do-5_route`` and ``do-finish`` steps at twelve
threads. Detailed routing took 1,845 s and ended with no violations. The
routed ECO stage (``flow/route_eco.tcl``) changed 29 instances and rerouted
57 nets; on the flow's extraction its slow-corner setup went from -0.021 ns
to -0.004 ns (one endpoint), with hold met at both corners.

``signoff run signoff/huallaga_reg.toml --only timing`` on that database
(sign-off extraction, both modes, three corners):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4 routed
     - Release 1.0 (clean build of 219df69)
   * - slack
     - fails on one endpoint: setup -0.0045 ns at the slow corner, ``ref_valid``
       to ``u_ref_fill.ref_ready``; hold +0.050 ns (fast corner); recovery
       +1.646 ns
     - passes: setup +0.015 ns, hold +0.046 ns; recovery on the ECO level
       -0.039 ns
   * - clocks
     - passes 16 of 16; clock pin slew 48.9 ps at the typical corner; port
       skew 0.073 ns (func, slow)
     - passes
   * - electrical
     - passes 19 of 19
     - passes
   * - clock skew (the command's figure)
     - 0.208 ns
     - 0.577 ns
   * - clock latency (mean, slow corner)
     - 2.583 ns
     - about 2.76 ns

``make figures`` on the same database (the flow's own ``6_final.spef``):
``clk`` flip-flop skew 211 ps at the slow corner (fails the plan's 150 ps;
release 1.0: 577 ps), 139 ps at the fast corner, SRAM clock advance
0.764 ns (passes 0.6 to 1.0 ns; release 1.0: 0.592 ns), band density
59.36 %, kit ECO cost 3.45 %.

``make clock-breakdown`` with the sign-off SPEF of that run: flip-flop spread
0.208 ns at the slow corner and 0.130 ns at the fast corner, SRAM advance
0.767 ns and 0.328 ns. The tree has 3,198 ``sg13g2_buf_8``, 1,010
``sg13g2_buf_16``, 694 ``sg13g2_buf_2`` and 427 ``sg13g2_buf_4``, and 12 to 22
cells lie between the port and a clock pin.

The remaining setup miss is a port path. ``ref_valid`` is launched against
the latency of ``u_window_store.fill[67]`` (2.712 ns, late), crosses about
2.6 ns of logic and long wires, and is captured at ``ref_ready`` through a
tap with five delay stages at 2.449 ns (early). The routed ECO stage's
sizing did not close its last 4.5 ps.

On the same report the worst paths between taps show what the delay runs
cost under the 5 % derate: a path from a tap with twelve delay stages to a
tap with eleven sees its launch clock at 2.811 ns late and its capture clock
at 2.572 ns early, with only 0.038 ns given back as common path. Of those
0.24 ns, about 0.13 ns comes from the runs, which sit below the last common
buffer.

Where run 4's spread comes from
-------------------------------

On run 4's ``5_1_grt.odb`` (global-route estimate, slow corner, late
arrival), each flip-flop was assigned to its leaf buffer and to its group:
the flip-flops of one flip-flop tap, or of one clock gate.

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
   * - flip-flops inside a leaf
     - within 2 ps of the leaf's mean
   * - leaves inside a group
     - -0.039 to +0.047 ns from the group's mean (3,198 leaves)
   * - groups
     - means from 2.725 to 2.953 ns (472 groups), standard deviation 35 ps
   * - spread if every group sat at one mean
     - 0.086 ns

So the groups' means set the spread, not the leaves. The earliest groups were
clock gates of the window store in the east strip, the latest the SAD
array's gates in the west strip. A delay run moves in whole stages, and
``delay_masters`` counted its stages by rounding down, so a point that
lacked 0.24 ns got one ``sg13g2_buf_4`` (0.145 ns).

The trim
--------

``flow/clock_trim.tcl`` runs after the balance rounds in
``flow/clock_trunk.tcl``:

- ``delay_masters`` now takes the stage count that comes closest to the
  delay (0.24 ns gives two stages, 0.25 ns).
- Every group root (the buffer below a clock gate, or a flip-flop tap) is
  sized among ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16``, and then every
  leaf among ``sg13g2_buf_4``, ``_8`` and ``_16``, to bring its flip-flops'
  mean arrival closest to a common target: the midpoint between the latest
  of the groups' earliest means and the earliest of their latest means.
- A single swap in this OpenROAD leaves the cell's nets without wire until
  the next full estimate (34 ps early on a leaf, seen on a test swap and
  back). So each kind of cell is swapped to one size at a time, the whole
  design is estimated and timed, and each cell then takes its best size; two
  passes a kind.
- No size may raise a flip-flop's clock pin slew above 0.24 ns at the slow
  corner.

A first version aimed every group at the latest of the groups' earliest
means (2.843 ns). On run 4's ``4_cts.odb`` that made the spread worse
(0.216 to 0.207 ns, p1 to p99 0.112 ns), since early groups could not be
slowed that far, and it was replaced by the midpoint. The trim as committed, run alone on run
4's ``4_cts.odb`` (run 4's runs, without the new stage count), took that
tree's spread from 0.216 to 0.133 ns and p1 to p99 from 0.120 to 0.079 ns
after legalization, on the placement estimate.

Run 5
-----

Run 5 is the head's flow with the trim, on the same ``3_place.odb`` as runs 1
to 4, at three threads for the tree and global route and seven for detailed
routing.

.. list-table:: Flow estimates, slow corner, late arrival (``flow/clock_report.tcl``)
   :header-rows: 1

   * - Stage
     - Run 4 spread / p1 to p99 (ns)
     - Run 5 spread / p1 to p99 (ns)
   * - after the balance rounds
     - 0.216 / 0.120
     - 0.214 / 0.158
   * - after the trim
     - (no trim)
     - 0.128 / 0.081
   * - global route
     - 0.243 / 0.145
     - 0.170 / 0.108

After global route, run 5's slow-corner setup read -0.665 ns in the flow's
metrics, against -0.224 ns in run 4, although its global-route repair ended
at -0.159 ns (run 4: -0.214 ns). The worst path after the antenna step is a
data path from ``u_window_fetch.win_first`` in which two nets are over the
slew limit (``fanout53470``, ``sg13g2_buf_2`` on 0.42 pF, 1.33 ns, and
``wire51906``, ``sg13g2_buf_2`` on 0.38 pF, 1.21 ns): the antenna repair ran
after the repair and added diodes (223 in run 5, 193 in run 4). The routed ECO
stage sizes such drivers on extracted parasitics.

Run 5's detailed route took 2,465 s at seven threads and ended with no
violations. Before the routed ECO stage, on the flow's extraction, setup read
-0.551 ns on 25 endpoints at the slow corner, with slews up to 1.37 ns
(``wire51905/A``, behind ``wire51906``) on the nets that the global-route
figure had shown. The stage's first round (33 instances, 65 nets rerouted)
met setup and hold at both corners; the second added buffers beside three
SRAM outputs and three hold buffers, and the final report meets both. The
stage took 4,277 s, most of it in rerouting: each reroute repeats pin access,
and one antenna violation stayed through the three repair rounds that follow
each reroute.

``make figures`` on run 5's ``6_final.odb`` (the flow's ``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 routed
     - Run 5 routed
     - Target
   * - ``clk`` flip-flop skew, slow corner
     - 211 ps
     - 151 ps
     - 150 ps
   * - ``clk`` flip-flop skew, fast corner
     - 139 ps
     - 144 ps
     -
   * - SRAM clock advance, slow corner
     - 0.764 ns
     - 0.762 ns
     - 0.6 to 1.0 ns
   * - band density after the tree
     - 59.36 %
     - 59.29 %
     - 70 % at most
   * - kit ECO cost
     - 3.45 %
     - 3.44 %
     - under 6 %

Run 5 misses the skew target by 1 ps on this measure. Its latest flip-flops
after global route (2.941 ns) were not its latest after the tree: they hang
below ``u_regs.u_gate_read``, whose root the trim had set to
``sg13g2_buf_4`` on four leaves (87 fF at global route, 0.160 ns slew), with
``sg13g2_buf_4`` leaves. A weak driver chosen on the placement estimate
moves most when the wire grows. A second trim on run 5's ``5_1_grt.odb``,
timed on the global-route estimate, took the spread from 0.170 to 0.150 ns
and left that maximum where it was; it was a trial and is not in the flow.

A trial of a second guard, no size that raises the slew at the trimmed
cell's own loads above 0.10 ns, ran the tree stage again on the same
placement: the trim then reached a spread of 0.169 ns (p1 to p99
0.118 ns) where run 5's reached 0.128 ns, since most of the trim's range
comes from small drivers on their loads. It was stopped after the tree and
is not in the flow.

A trial put that second trim into the flow's global-route step (run 7, on
run 5's ``4_cts.odb``, two threads): a hook after global route set the trim
to the global-route estimate, ran it inside ``global_route
-start_incremental``, legalized with ``detailed_placement``, closed with
``global_route -end_incremental`` and wrote the guides again. A first
version that also ran ``repair_timing -hold`` after the trim stopped with
EST-0104 (inconsistent parasitics state); which of the hook's two commands
between the trim and legalization raised it was not traced. Without them the
step ran through in 28 minutes: spread 0.158 ns and p1 to p99 0.095 ns after
global route (run 5: 0.170 and 0.108 ns), hold +0.042 ns and setup
-0.710 ns on the flow's estimate (run 5: +0.052 and -0.665 ns). It was not
routed in detail then. Routed later, it read 215 ps of ``clk`` skew against
run 5's 151 ps, and it is not in the flow
(``runs/2026-12-26-global-route-trim.rst``).

Sign-off run on run 5
---------------------

``signoff run signoff/huallaga_reg.toml -j 8`` ran every check on run 5's
database, in the clone (395b9da with the trim's two files of 79a4d47; the
later line in ``flow/clock_trim.tcl`` that names the estimate keeps the
placement estimate at the tree stage). ``lock`` reads N/A there, since the
clone has no locked files beside it, and ``frozen`` and ``rebuilt`` read
N/A as on the main level always. Every other check but DRC passed: design,
bench, size, structure, antenna, coverage, placement, crossings, equiv,
grid, parasitics, electrical (19 of 19), corners, slack (39 of 39), clocks
(16 of 16), constrained, exceptions, sdc, power, routing, gatesim, mutants,
rtl, IR, LVS (12 of 12) and DRC (862 rules, no marker, 6,933 s). The run
ends in ``SIGNOFF FAIL huallaga_reg (not signed off): 28 passed; failed:
record``: its figures are compared with ``runs/signoff.csv``, which holds
release 1.0's, and two differ by more than the record allows, the power
(137.99 mW against 152.38 mW) and the excepted endpoints (2,724 against
2,740). A release run with ``--record`` writes the new figures. The
command's figures: setup +0.0196 ns, hold +0.0493 ns, clock skew 0.1477 ns,
clock latency 2.586 ns, clock pin slew 81.3 ps at the typical corner, port
skew 0.083 ns. The console output is in ``2026-12-25-run5-signoff.txt``.

``make clock-breakdown`` with that run's slow and fast SPEF: flip-flop
spread 0.145 ns at the slow corner and 0.134 ns at the fast corner (the
midpoint of early and late arrival), SRAM advance 0.765 and 0.324 ns. The
tree has 2,888 ``sg13g2_buf_8``, 1,007 ``sg13g2_buf_16``, 839
``sg13g2_buf_4`` and 583 ``sg13g2_buf_2``. ``make figures``, which times the
late arrival on the flow's own extraction, reads 151 ps (above), so the
target is met on the command's figure and the breakdown and missed by 1 ps
on the flow's own measure.

.. figure:: 2026-12-25-clock-tree-run5.png
   :width: 640
   :alt: Routed clock nets of run 5

   Run 5's routed clock nets (``make clock-picture``).

.. figure:: 2026-12-25-run5-routed.png
   :width: 640
   :alt: Run 5's GDS

   Run 5's GDS (``make layout-image``).

ECO level on run 5
------------------

``make eco`` on run 5's ``6_final.odb`` (six threads): 17 instances added and
3,198 resized, 3.48 % of the start (at most 10 %), 2,090 moved, no banned
instance left, no macro or port moved. ``signoff run
signoff/huallaga_reg_eco.toml --only timing -j 6`` on it passed slack (39 of
39; setup +0.0036 ns, hold +0.0507 ns), clocks (16 of 16; clock pin slew
84.5 ps at the typical corner), electrical (19 of 19), corners, constrained,
exceptions and sdc; the command's clock skew figure reads 0.1497 ns. No
other check ran on this level. ``make figures VARIANT=eco`` (the flow's
extraction, late arrival) reads the ``clk`` skew at 156 ps (fails 150 ps)
and the SRAM advance at 0.760 ns (passes).


Not checked
-----------

- Release 1.1 was not run. Neither run here was built from a clean checkout;
  both reuse one placement of the head's flow.
- In every run and trial here the trim's second pass of a kind gave the same
  spread and errors as its first, so the second pass is not shown to change
  any size; it costs about a minute a kind.
- The trim's slew guard applies at the flip-flops' clock pins only. The
  slew at a trimmed root's own output is not bounded, and the case above
  shows its cost.
