make signoff of ba2115a from a clean checkout
==============================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` on a clean checkout of
ba2115a, on a new machine with an empty ``build/``, with nothing brought
forward while it ran. It is the first run of the whole target: flow to GDS,
the main level's sign-off and own checks, the kit-update ECO in the
background (7 threads), then the ECO level's sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 09:17 to 09:59
     - synthesis, floorplan, placement, clock tree, global route
   * - 09:59 to 10:55
     - detailed routing and antenna repair (14 threads)
   * - 10:55 to 11:29
     - routed ECO stage, both parts
   * - 11:29 to 11:36
     - fill, final report, GDS, feed points
   * - 11:36 to 13:26
     - main level's sign-off (DRC 6,585 s); ``make eco`` beside it, done
       at 12:49
   * - 13:26 to 13:45
     - main level's own checks
   * - from 13:45
     - ECO level's sign-off

Figures by stage, from the flow's own reports:

- global placement 74,373 cells, utilization 56.55%; after detailed placement
  82,332 cells, band density 52.59%, setup -0.087 ns (estimated wires);
- global route: setup -0.13 ns (estimated wires);
- routed ECO stage (extracted with the sign-off rules, in a session of its own):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
   * - before the stage
     - -0.134 ns, 2 endpoints
     - -0.065 ns, 21 endpoints
   * - 8 clock pin buffers, routed and extracted
     - -0.134 ns, 2 endpoints
     - -0.071 ns, 33 endpoints
   * - first repair round (``_185888_`` sized up, setup sizing, hold buffers)
     - met
     - met
   * - 3 SRAM output buffers, routed and extracted
     - met
     - met
   * - second repair round (hold margin 0.05 ns: 126 cells)
     - met
     - met

The second part buffered ``u_field_store`` ``A_DOUT[22]`` (64.01 fF against
its 64 fF limit), ``A_DOUT[49]`` (56.00 fF) and ``u_scan_delay``
``B_DOUT[20]`` (63.84 fF). The figures before the stage are those of the run
of 4843d6d, so the router repeated at 14 threads.

Main level, huallaga_reg
------------------------

The run's last lines::

   PASS  drc          3 of 3 items passed, 6585 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huallaga_reg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Recorded figures: setup slack +0.0155 ns and hold slack +0.0455 ns (worst
over corners and modes), power 152.38 mW, wire length 5.80 m, cell area
1,736,460 um2, 114,314 cells synthesized, 75,458 timed endpoints. Electrical
passes (19 of 19), and so do slack (39 of 39), clocks (16 of 16), lvs, ir,
rtl, equiv, gatesim and mutants. DRC read the SRAMs as black boxes and did
not check density; rtl compared with scan_en and test_mode at 0, and 21 of
45,784 compare points rest on 20,000 random cycles, not a proof (the run's
notes).

The project's own checks on the same netlist and database:

- scan shift through all eight chains (2,009, 2,008 x 6 and 80 flip-flops): PASS;
- four-state reset simulation: PASS, 13 control outputs known in all 610 cycles;
- ``scripts/figures.py``: utilization 64.13%, band density 60.34% PASS,
  ``clk`` skew 577 ps at the slow corner FAIL (150 ps), SRAM clock advance
  0.592 ns FAIL (0.6 to 1.0 ns; flip-flops' mean arrival 2.688 ns, SRAMs'
  2.096 ns), ``reg_clk`` skew 46 ps PASS, the ECO's expected cost PASS;
- each of these checks rejected its broken input (banned cells, a broken scan
  link and scan enable, an open reset pin, a floorplan with no band).

``make signoff`` therefore ends in failure on ``figures``: the two clock
figures are misses after four and three attempts and stand in
``signoff/pending``.

ECO level, huallaga_reg_eco
---------------------------

``make eco`` on the main level's ``6_final.odb``. Its stage report::

   start instances 91303 (fill cells left out)
   added 67 removed 0 resized 3314 = 3.70 % of the start (at most 10 %)
   moved 0, nets routed again 10436 (summed over the rounds)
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
     - -0.165 ns, 6 endpoints
     - met
   * - 2 buffers beside unsizeable drivers (``A_DOUT[56]`` at 61.21 fF,
       ``_177152_``, an ``o21ai_1`` over the slew limit), routed and extracted
     - -0.165 ns, 6 endpoints
     - met
   * - second round (slow drivers on failing paths sized up, recovery
       included; setup sizing; 8 hold buffers)
     - -0.004 ns, 1 endpoint
     - met

The ECO level's sign-off agrees with the stage::

   FAIL  electrical   19 of 20 items passed, 169 s
         fail pending/*: nothing fails under the pending row huallaga_reg_eco:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 173 s
         fail setup/func/slow_1p08V_125C: -0.003595 ns (at least 0), u_window_store.read_line[225]$_DFF_P_/Q to u_window_store.dw_pix[96]$_DFF_P_/D; 1 of 29416 endpoints miss

Electrical passes on this level for the first time (the row of the run of
4843d6d was stale, and has gone from ``signoff/pending`` since); recovery
passes. Setup misses by 3.6 ps on one endpoint, the same window-store path
family as before (line buffer into ``dw_pix``). Frozen, lvs, ir, rtl,
routing, gatesim, clocks and the rest had passed by 14:00; DRC was still
running when this record was written, so this level has no verdict from this
run and its figures are not in ``runs/signoff.csv``.

Own checks on the ECO level's netlist and database, run by hand beside its
sign-off with the same scripts and the same arguments as ``make signoff``
gives them (work folders of their own): scan shift through all eight chains
PASS, four-state reset simulation PASS (13 control outputs known in all 610
cycles), no banned instance in ``6_final.odb`` (``eco/banned_cells.py``,
0 of 4 banned cells), and ``scripts/figures.py``: band density 61.06% PASS,
``clk`` skew 589 ps FAIL, SRAM clock advance 0.599 ns FAIL, ``reg_clk`` skew
47 ps PASS.

Hand-off views of the main level (``make handoff LEVEL=huallaga_reg``, from
the sign-off run's parasitics): layout views passed (301 pins, the die
outline), the typical model agreed with flat timing on 277 data ports within
2.1 ps, and the abstract without ``cam_valid`` was rejected. The ECO level's
views (``make handoff LEVEL=huallaga_reg_eco``, the updated kit and that
level's sign-off parasitics) passed the same checks: 301 pins, the outline,
and 277 data ports within 2.2 ps. On the check's own port budgets at the
typical corner (the main level's read +0.0645 ns) its worst port setup slack
is -0.0192 ns, flat and on the model alike; sign-off's budgets are others,
and the ECO level's sign-off reads its setup miss inside the block, not at a
port. Worst port hold reads -1.36 ns on both levels' views, from the check's
zero minimum delays against the ideal clock pin (``doc/integration.rst``).
