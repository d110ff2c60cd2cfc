make signoff with --release from a clean checkout of 35ec289
=============================================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release`` on a fresh clone of
35ec289 with an empty ``build/``, started 2026-12-24 at 22:11 UTC, with
nothing brought forward while it ran. It is the first run of the whole
target that gives both levels' verdicts in one run: flow to GDS, the main
level's release run and own checks, ``make eco`` in the background
(7 threads), then the ECO level's release run and own checks. 35ec289
differs from the release 1.0 design (11c4623) only in records, documents,
``.ci/run`` and the hand-off report ``scripts/model_arcs.py``, none of which
the target reads.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 22:12 to 23:06
     - synthesis, floorplan, placement, clock tree, global route
   * - 23:06 to 00:13
     - detailed routing and antenna repair (14 threads)
   * - 00:13 to 00:59
     - routed ECO stage, both parts
   * - 00:59 to 01:07
     - fill, final report, GDS, feed points
   * - 01:07 to 01:30
     - main level's release run (DRC 1,363 s); ``make eco`` beside it
       from 01:07, done at 02:55
   * - 01:30 to 01:46
     - main level's own checks and the checks' broken inputs
   * - 02:55 to 03:13
     - ECO level's release run (DRC 1,086 s)
   * - 03:13 to 03:15
     - ECO level's own checks

The whole target took 303 min 41 s (``time``), and ended with exit status 2
on the two ``figures`` steps, as below.

The flow repeated the run of ba2115a (``runs/2026-12-24-clean-make-signoff.rst``)
step for step: the same placement and clock tree databases (``3_place.odb``
and ``4_cts.odb`` byte for byte the same), and the same routed ECO stage
figures (before the stage -0.134 ns setup on 2 endpoints and -0.065 ns hold on
21; the same 8 clock pin buffers, the same ``_185888_`` resize and the same
3 SRAM output buffers; met at both corners after each round). The final
netlist differs from that run's in one name only: the hold buffer on
``u_window_store.g_chain[1].window[1101]`` is ``hold55742`` here and
``hold55743`` there, with its net numbered to match.

Main level, huallaga_reg
------------------------

The run's last lines::

   PASS  ir           2 of 2 items passed, 969 s
   PASS  lvs          12 of 12 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS huallaga_reg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those recorded for ba2115a: setup slack +0.015466 ns, hold
slack +0.045527 ns, power 152.38 mW, cell area 1,736,464 um2, wire
length 5.7992e6 um, 114,314 cells synthesized, 75,458 timed endpoints
(``report.json`` of the run).
At a release of over 10,000 cells the command leaves the kit's extra DRC
rules out and does not check density (the run's notes).

Own checks on the same netlist and database:

- scan shift: PASS, 8 chains of 2,009, 2,008 x 6 and 80 flip-flops shift
  exactly;
- four-state reset simulation: PASS, 13 control outputs known in all 610
  cycles;
- ``scripts/figures.py``: band density 60.34% PASS, ``clk`` flip-flop skew
  577 ps at the slow corner FAIL (at most 150 ps), SRAM clock advance
  0.592 ns FAIL (0.6 to 1.0 ns), ``reg_clk`` skew 46 ps PASS, ECO cost
  3.58% PASS;
- the broken inputs were each rejected: the netlist with 3,266 banned cells,
  a broken scan link and a tied scan enable, an open reset pin, a floorplan
  with no band.

ECO level, huallaga_reg_eco
---------------------------

``make eco`` on this run's main ``6_final.odb``. Its stage report::

   start instances 91303 (fill cells left out)
   added 67 removed 0 resized 3315 = 3.70 % of the start (at most 10 %)
   moved 0, nets routed again 10438 (summed over the rounds)
   banned instances left 0, macros moved 0, ports changed 0

.. list-table::
   :header-rows: 1

   * - Step (updated kit, extracted)
     - Setup, slow
     - Hold, all corners
   * - before
     - -0.354 ns, 11 endpoints
     - met
   * - first round (3,266 ``a21oi_1`` swapped, sizing, hold buffers)
     - -0.164 ns, 6 endpoints
     - met
   * - 2 buffers beside unsizeable drivers (``A_DOUT[56]`` at 61.21 fF,
       ``_177152_``), routed and extracted
     - -0.164 ns, 6 endpoints
     - met
   * - second round (20 ps setup margin: slow drivers on failing paths
       sized up, 3 cells sized on ``u_window_store`` ``dw_pix[96]``, 8 hold
       buffers)
     - met
     - met

The third round was not needed. The counts equal those of ``make eco`` at
4f8d7ea (``runs/2026-12-24-release-runs.rst``), with two more nets routed
again over the rounds (10,438 against 10,436) and the first round's setup
1 ps better (-0.164 against -0.165 ns).

The release run's last lines::

   PASS  ir           2 of 2 items passed, 721 s
   PASS  lvs          12 of 12 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1086 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS huallaga_reg_eco: 31 passed; not applicable: rebuilt, levels, faults

Frozen passes (7 of 7), and so do slack (39 of 39), electrical (19 of 19),
corners (17 of 17), clocks, lvs, ir, rtl and gatesim. Its figures: setup
slack +0.028798 ns and hold slack +0.048772 ns (worst over corners and
modes), power 154.92 mW, cell area 1,754,875 um2, wire length 5.8176e6 um,
changed 3.6852% and moved 2.3272% by the command's count. Setup is 3.4 ps
less than in the release run of 11c4623 (+0.032216 ns); every figure stays
within the recorded rows' tolerance (``record`` 19 of 19).

Own checks on the ECO level's netlist and database:

- scan shift: PASS, 8 chains of 2,009, 2,008 x 6 and 80 flip-flops;
- four-state reset simulation: PASS, 13 control outputs known in all 610
  cycles;
- banned cells in the ECO's ``6_final.odb``: PASS, none of 4 banned cells
  (``eco/banned_cells.py``, run by ``make eco``);
- ``scripts/figures.py``: band density 61.06% PASS, ``clk`` flip-flop skew
  589 ps FAIL (at most 150 ps), SRAM clock advance 0.599 ns FAIL (0.6 to
  1.0 ns; flip-flops' mean 2.693 ns, SRAMs' 2.094 ns), ``reg_clk`` skew
  47 ps PASS.

Outcome
-------

One ``make signoff`` from a clean checkout built both levels and gave
``SIGNOFF PASS huallaga_reg: 30 passed`` and ``SIGNOFF PASS
huallaga_reg_eco: 31 passed``. The target's exit status is 2, from the
``figures`` step of each level alone: the ``clk`` skew and the SRAM clock
advance miss the plan on both levels, as in every run since they were first
measured, and stay listed misses in ``signoff/pending``.

Not done in this run: the kit's extra DRC rules (left out by the release
runs; both levels passed them in runs of their own on the same design,
``runs/2026-12-24-clean-make-signoff.rst`` and
``runs/2026-12-24-release-runs.rst``), ``make handoff`` (the views of
release 1.0 stand from the release runs), and no layout picture was taken of
this run's databases.
