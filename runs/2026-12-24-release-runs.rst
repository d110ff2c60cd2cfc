Release runs of huallaga_reg (4f8d7ea) and huallaga_reg_eco (11c4623)
=====================================================================

The release runs of both levels, on 2026-12-24, in the checkout that holds
the build of ``make signoff`` of ba2115a
(``runs/2026-12-24-clean-make-signoff.rst``). The main level was not built
again: its database, GDS and netlist are that run's. The ECO level was built
again by ``make eco`` at 4f8d7ea, from that run's main ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 15:48 to 17:50
     - ``make eco NUM_CORES=7`` at 4f8d7ea (the thread count that
       ``make signoff NUM_CORES=14`` gives the ECO)
   * - 15:49 to 16:16
     - ``signoff run signoff/huallaga_reg.toml --release -j 8`` at 4f8d7ea
   * - 17:52 to 17:55
     - the ECO level's own checks: ``make scan-sim``, ``reset-sim`` and
       ``figures`` with ``VARIANT=eco``
   * - 17:52 to 18:00
     - ``signoff run signoff/huallaga_reg_eco.toml --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions,frozen,electrical,clocks,goals``
       at 4f8d7ea, into a folder of its own; its figures are the ECO rows
       of ``runs/signoff.csv`` (11c4623)
   * - 18:05 to 18:28
     - ``signoff run signoff/huallaga_reg_eco.toml --release -j 14`` at
       11c4623
   * - 18:29 to 18:40
     - ``make handoff LEVEL=huallaga_reg_eco``
   * - 18:32 to 20:47
     - the main level's routing step again, at 11c4623 (below)
   * - 18:33 to 20:58
     - the ECO level's DRC with the kit's extra rules (below)

Main level, huallaga_reg: release run
-------------------------------------

::

   PASS  ir           2 of 2 items passed, 1124 s
   PASS  lvs          12 of 12 items passed, 1367 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS huallaga_reg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those recorded by the run of ba2115a (setup +0.015466 ns,
hold +0.045527 ns, power 152.38 mW, cell area 1,736,460 um2, wire length
5.7992 m, 75,458 timed endpoints), as the database is the same. At a release
of over 10,000 cells the command leaves the kit's extra DRC rules out: this
run ran 590 rules. The sign-off run of ba2115a ran 862, the extra ones
included, on the same GDS, and found no marker.

ECO level, huallaga_reg_eco: make eco at 4f8d7ea
------------------------------------------------

4f8d7ea gave the repair rounds after the first a setup margin of 20 ps and
added a third round for what the second leaves failing once routed and
extracted. In the ECO run of ba2115a, the second round had met setup at
0.000 ns on ``u_window_store`` ``dw_pix[96]``, and routing its 56 nets left
that endpoint at -0.004 ns. The rounds, as ``eco/eco.tcl`` reports them on
the updated kit's extraction in a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, all corners
   * - before
     - -0.354 ns, 11 endpoints
     - met
   * - first round (3,266 ``a21oi_1`` to ``a21oi_2``, 20 cells sized for
       setup, 18 hold buffers)
     - -0.165 ns, 6 endpoints
     - met
   * - buffers beside ``A_DOUT[56]`` of the field store (61.21 fF against
       64) and beside ``_177152_`` (an ``o21ai_1`` over the slew limit)
     - -0.165 ns, 6 endpoints
     - met
   * - second round: slow drivers on the failing paths sized up (recovery
       included), setup sizing to a 20 ps margin (3 cells, from -0.007 to
       +0.031 ns against the margin at ``dw_pix[96]``), 8 hold buffers
     - met, 0 endpoints
     - met
   * - third round
     - not run: the second round's extraction had no failing path and no
       pin over a limit
     -

The stage's report::

   start instances 91303 (fill cells left out)
   added 67 removed 0 resized 3315 = 3.70 % of the start (at most 10 %)
   moved 0, nets routed again 10438 (summed over the rounds)
   banned instances left 0, macros moved 0, ports changed 0

``eco/banned_cells.py`` on its ``6_final.odb``: none of 471,790 instances
(fill cells included) uses one of the 4 banned cells.

ECO level: sign-off
-------------------

The ``--record --only`` run passed every check that it ran (12, PARTIAL as
any ``--only`` run is) and wrote 17 figures. The release run::

   PASS  frozen       7 of 7 items passed, 419 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  lvs          12 of 12 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS huallaga_reg_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.032216 ns and hold +0.048771 ns (worst over corners and
modes, updated kit), power 154.92 mW, cell area 1,754,870 um2, wire length
5.8176 m, 75,458 timed endpoints, ``eco_changed_pct`` 3.685% (at most 10),
``eco_moved_pct`` 2.327%. The stage's own count of moved cells covers only
cells that kept their master, and finds none; the command's 2.3% (about
2,100 cells) is read as resized cells that legalization placed anew, an
inference from the two counts, since the command's list was not read. Its DRC too ran without the kit's extra rules
(the release rule above); those rules passed on this GDS in a run of their
own (below).

Own checks of the ECO level on the same netlist and database: scan shift
through all eight chains PASS, four-state reset simulation PASS (13 control
outputs known in all 610 cycles), and ``scripts/figures.py``: band density
61.06% PASS, ``clk`` skew 589 ps FAIL (150), SRAM clock advance 0.599 ns
FAIL (0.6 to 1.0), ``reg_clk`` skew 47 ps PASS. The two clock figures are the
misses that ``signoff/pending`` lists for both levels; they are not signed
off.

Hand-off views of the ECO level (``make handoff LEVEL=huallaga_reg_eco``,
from the release run's parasitics): layout views passed (301 pins, 301
ports), the typical model agreed with flat timing on 277 data ports within
2.2 ps (tolerance 5 ps), and the abstract without ``cam_valid`` was
rejected. On the check's own zero-delay port budgets the worst port setup
slack is -0.0192 ns and hold -1.36 ns, flat and on the model alike, as in
the run of ba2115a (``doc/integration.rst`` gives the cause).

What these runs leave open
--------------------------

- No one ``make signoff`` from a clean checkout has given both verdicts.
  The main level's verdict stands on the database of the clean run of
  ba2115a. Since ba2115a, the one input of its flow whose content changed is
  ``flow/eco_common.tcl`` (4f8d7ea), which the flow's routed ECO stage
  sources too: ``eco_repair`` took an optional setup margin whose default is
  the value that it had fixed before, so the stage should repeat as it ran.
  That stage was run again at 11c4623 to compare (below).
- The two clock figures of the plan miss on both levels (577 and 589 ps
  skew, 0.592 and 0.599 ns advance).

The kit's extra DRC rules on the ECO level
------------------------------------------

18:33 to 20:58: ``signoff run signoff/huallaga_reg_eco.toml --only drc``
at 11c4623, into a folder of its own, with the extra rules that a release
leaves out::

   PASS  drc          3 of 3 items passed, 7845 s
   SIGNOFF PARTIAL huallaga_reg_eco (not signed off): 1 passed; ...

It ran 862 KLayout rules on the ECO level's GDS and found no marker, the
SRAMs read as black boxes and density not checked, as in every DRC run here.

The main level's routing stage at 11c4623
-----------------------------------------

18:32 to 20:47: the flow's detailed routing step (``do-5_2_route``,
14 threads), with its routed ECO stage, run again at 11c4623 in a flow
variant of its own, from the ``5_1_grt.odb`` and ``5_1_grt.sdc`` of the run
of ba2115a. ``flow/eco_common.tcl`` is read by no stage before it. Results:

- the detailed router's progress lines (253, every iteration's violation
  counts) equal the run of ba2115a's, and its database before the routed
  ECO stage (``5_2_route_drt.odb``) is byte for byte the same;
- the routed ECO stage reported the same steps (8 clock pin buffers, 563
  then 3 and 126 instances changed) and met setup and hold at both loaded
  corners;
- the DEF written from its ``5_2_route.odb`` is byte for byte the DEF of the
  run of ba2115a's, and its final extraction equals that run's apart from
  the date line. The two ``.odb`` files themselves differ in some bytes of
  the same total size, which the DEF does not show.

So the change of 4f8d7ea leaves the main level's routed database as it
was; fill, GDS and sign-off after it were not run again.
