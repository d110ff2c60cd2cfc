Diodes at the SRAMs and the strict antenna reading (2026-12-28)
===============================================================

The fault
---------

A strict reading of the kit's antenna rules on the GDS of both levels of the
layout of 607e649 found two gates over the limit, both inside the field
store's SRAM:

- ``u_field_store.u_sram.u_sram/A_ADDR[4]``: cumulative ratio 256 on Metal4,
  against 200;
- ``u_field_store.u_sram.u_sram/A_ADDR[0]``: 230 on Metal4.

Neither sign-off check sees them. Sign-off's antenna check runs the router's
``check_antennas``, which sees an SRAM only through its abstract (the LEF's
antenna areas for the pin), and its DRC runs the kit's antenna deck, which
takes a gate as protected once any diode or driver joins its net on any
metal. In the strict reading a diode or driver protects a gate only from the
metal that joins it, so the SRAM's own wire and the route's pieces below the
metal that joined the driver counted against the SRAM's input gate.

The mend (8607aca)
------------------

- ``flow/macro_diodes.tcl``, sourced by the new ``PRE_GLOBAL_ROUTE`` hook
  ``flow/route_prepare.tcl`` before the detour repair: an ``sg13g2_antennanp``
  beside every SRAM input that logic drives, one row beyond the hard
  keep-out along the pin edge, and one beside every gate input that an SRAM
  output drives; then ``global_connect`` and ``detailed_placement``. Inputs
  held by tie cells get none (2,106 of them): the tie cell beside the pin is
  their driver, joined on Metal1.
- ``make antenna`` (``scripts/antenna_check.py``): the kit's deck with the
  three changes of the strict reading, written at run time under
  ``build/checks/VARIANT/antenna``; it fails on a ratio above 220, on any
  marker of another antenna rule, on a deck that did not take the changes, on
  a KLayout run that did not reach the last rule, and on a report it cannot
  read. ``make signoff`` runs it on both levels beside the sign-off runs.
- ``make test-antenna-check`` (in ``make test`` and ``make
  check-bad-inputs``): on a drawn sample, a 0.4 um2 gate under 148.5 um2 of
  Metal1 without a diode is rejected (``371.2 against 200, above it from
  Metal1 (over)``), and the same gate with a 4 um2 n+ diode joined on Metal1
  passes.

Layout of 8607aca
-----------------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty ``build/``: synthesis to the tree from 204fcc2 (``make cts``, started
on 2026-12-28 at 18:33 UTC), then the rest from 8607aca, which changes no
file that those stages read. The RTL and the synthesized netlist are those
of 607e649.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1:07
     - 116,458 cells with ABC's buffers, as 607e649
   * - floorplan
     - 1:29
     -
   * - global placement (3_3)
     - 40:16
     - utilization 56.94 %
   * - placement repair, detailed placement (3_4, 3_5)
     - 9:24
     - 86,978 cells, band density 54.81 %, setup +0.162 ns on the placement
       estimate, as in the layout of 607e649
   * - clock tree (4_1)
     - 9:46
     -
   * - global route (5_1)
     - 8:51
     - 736 diodes at SRAM inputs and 608 at gates that SRAM outputs drive,
       legalized with 0.1 um of mean and 23.1 um of largest displacement; no
       overflow (Metal2 46.8 %, Metal3 55.7 % used); setup -0.530 ns before
       the stage's repair, +0.048 ns after it
   * - detailed route and routed ECO stage (5_2)
     - 1:23:52
     - detailed routing 1,603 s to no DRC marker; the router's antenna repair
       placed 62, 4, 5, 1 and 1 diodes in five rounds and left no violation;
       the routed ECO stage sized three buffers on SRAM data inputs of banks
       2 and 6 for slew and put buffers beside two of them that had no
       stronger drive; no failing setup or hold endpoint at the slow or the
       fast corner on the extracted parasitics after it

Main level, huallaga_reg
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/huallaga_reg.toml -j 14 --record`` ends in ``SIGNOFF
OPEN huallaga_reg (not signed off): 27 passed; open: size``; lock is not
applicable in the clone, which lies outside the project's folder (``signoff
lock`` in the project passes).

- slack: 39 of 39 items pass. Setup at the slow corner in func ``0.056834
  ns (at least 0), u_bank_array.residue[0]$_DFF_PN0_/Q to
  u_bank_array.win_row0[14]$_DFF_P_/D``; hold at the fast corner
  0.050069 ns; output setup to ``ref_ready`` +0.344 ns; recovery +2.345 ns.
  76,247 endpoints timed.
- electrical: the worst slew is ``u_bank_array.g_bank[3].u_bank.u_sram/A_DIN[36]``
  at 0.5847 ns against 0.5952 at the slow corner.
- antenna (the router's check): 0 nets.
- DRC: 590 rules, no marker (the kit's extra rules and density not run).
  LVS: 481,900 instances, 94,308 nets and 301 ports compared, clean.
- IR: 0.093 % (VDD) and 0.093 % (VSS). Power 138.7 mW on ``case=workload``.
- size: 60,015 logic cells against at most 46,500 (open, ``signoff/pending``);
  95,097 placed cells.

Own checks of the main level:

- ``make antenna``: ``0 markers ...: 0 gates above 200, 0 of them above
  220; 0 markers of other rules``, PASS (33 min, 4.5 GB).
- Without the diodes: ``scripts/remove_macro_diodes.py`` wrote a copy of
  the GDS without the 1,344 diodes of ``flow/macro_diodes.tcl`` (the
  router's 73 stay), and ``scripts/antenna_check.py`` on that copy, run by
  hand with the database of the layout for the instances, found ``592
  markers ...: 130 gates above 200, 114 of them above 220; 0 markers of
  other rules`` and failed. 128 of the gate polygons lie inside the SRAMs
  (34 in bank 2, 24 in bank 6, 14 in bank 7, 14 in the field store, 12 in
  bank 4, 8 in bank 0, 6 each in banks 1, 3 and 5, 4 in the scan delay), and
  two are the inputs of ``hold62834`` (``sg13g2_buf_1``, 363.8 from Metal4).
  The worst is 686.5 from Metal3 in bank 7. A gate with two fingers counts
  twice, with one ratio.
- Scan shift: 8 chains of 2031, 2031, 2030, 2031, 2030, 2031, 2030 and 80
  flip-flops shift exactly. Reset simulation: 13 control outputs known in
  all 610 clk cycles.
- ``scripts/figures.py``: ``clk`` skew 198 ps at the slow corner (fails the
  plan's 150 ps), SRAM clock advance 0.771 ns, ``reg_clk`` skew 35 ps, band
  density 59.81 % after the tree, ECO cost 3,402 changes of 95,107
  instances (3.58 %).
- Bad inputs: each check rejected its broken input (scan shift, reset,
  figures, banned cells, antenna samples).
- ``make handoff LEVEL=huallaga_reg``, run by hand after the sign-off run:
  passes; worst port slack at the typical corner -0.1107 ns flat and
  -0.1103 ns on the model (setup), -1.3510 ns both (hold); 277 ports within
  0.0032 ns; the LEF without ``cam_valid`` and the load of 1 pF rejected.

ECO level, huallaga_reg_eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` on the main level's final database, at 7 threads beside the
main level's sign-off: 3,402 banned ``a21oi_1`` swapped; added 11, resized
3,418 (3.61 % of the start, at most 10 %), moved 2,202 (2.32 %); no banned
instance left, no macro moved, no port changed; no failing setup or hold
endpoint at any corner after its second round.

``signoff run signoff/huallaga_reg_eco.toml -j 14 --record`` ends in
``SIGNOFF OPEN huallaga_reg_eco (not signed off): 28 passed; open: size``.
Setup at the slow corner in func 0.022126 ns
(``u_tracker.row_is_first`` to ``u_tracker.axis_state[1].n_pos_q[0]``),
hold 0.054083 ns; DRC clean, LVS clean (477,023 instances, 94,310 nets,
301 ports); IR 0.10 %; power 141.2 mW; 95,108 placed cells.

Own checks of the ECO level: ``make antenna VARIANT=eco``: 0 markers, PASS.
Scan shift and reset simulation pass. ``clk`` skew 194 ps (fails), SRAM
clock advance 0.772 ns, band density 60.55 %. ``make handoff`` was not run
on this level.

``make signoff`` exits with an error on the two levels' ``clk`` skew alone
(``figures: FAIL``); every other check it runs passed.
