Clean make signoff
==================

This run is the first ``make signoff`` from a clean checkout that finished,
on commit 5765062. It took 3 hours 35 minutes on eight threads, 1 hour 54
minutes to GDS and the rest in the whole sign-off run, whose DRC check alone
took 96 minutes. Against the first full pass it adds four changes:

- each bank's output register is declared in its generate block (RTL,
  040d922), so that synthesis no longer maps ``bank_data`` as a memory;
- the rows stop 4 um from each SRAM instead of 1 um (e7d8b86);
- repair aims 40% under the cap and slew limits (``CAP_MARGIN`` and
  ``SLEW_MARGIN``), and clock buffers over the fanout of 8 are split after
  the tree (5765062).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis to detailed placement with setup repair
     - 17 min
     - 82,445 cells, utilization 58.21%, band density 52.33%, WNS +0.006 ns (func)
   * - clock tree and repair
     - 4 min 15 s
     - setup -0.045 ns, hold +0.049 ns (flow mode)
   * - global route and repair
     - 28 min 37 s
     - overflow 0, setup -0.05 ns, TNS -0.45 ns (flow mode)
   * - detailed route and antenna repair
     - 54 min 26 s
     - 0 violations after 21 iterations, 0 antenna violations
   * - final report, then GDS
     - 5 min 3 s for the report
     - 6_final.odb, .v, .spef, .gds

The first detailed-route iteration started from 37,438 violations and the
first pass of the router finished in 29 minutes. The rest went into the
antenna reroutes.

Sign-off
--------

The whole run passed lock, design, bench, size, structure, placement,
antenna, coverage, crossings, equiv, grid, parasitics, corners, macros,
exceptions, constrained, sdc, power (148.21 mW), routing, gatesim, mutants,
lvs, ir and goals. DRC now finds no violation, so the halo cured all 522.
The verdict was FAIL only because the pending list still held the DRC row
and because the figures differ from the record written by the first pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Clean run
   * - setup WNS, slow, func
     - -3.548 ns (117 endpoints)
     - -0.889 ns (98)
   * - hold WNS, worst corner
     - -0.604 ns
     - -0.316 ns
   * - recovery
     - -0.312 ns
     - met
   * - slew misses, slow corner
     - 392
     - 9
   * - outputs over 300 fF, slow corner
     - 106
     - 2
   * - clock buffers over fanout 8
     - 4
     - 0
   * - port skew, clk, slow corner
     - 1.275 ns
     - passes (at most 0.5)
   * - clock slew, typical corner
     - 669 ps (236 pins)
     - 501 ps (215 pins)
   * - registers paired wrongly by name
     - 355
     - 102
   * - DRC violations
     - 522
     - 0
   * - clk flip-flop skew, slow corner (figures)
     - 1,477 ps
     - 881 ps
   * - SRAM clock advance, slow corner (figures)
     - 0.711 ns
     - 0.585 ns

The worst setup path now runs inside the SAD array::

   fail setup/func/slow_1p08V_125C: -0.8894 ns (at least 0),
     u_sad_array.g_select_row[1].g_select_copy[0].offset[3]$_DFFE_PN0P_/Q
     to u_sad_array.slice[0][88]$_DFF_P_/D; 98 of 28847 endpoints miss

and the worst hold path ends on the field store's SRAM::

   fail hold/func/slow_1p08V_125C: -0.31578 ns (at least 0),
     u_field_store.memory_data[42]$_DFFE_PP_/Q to
     u_field_store.u_sram.u_sram/A_DIN[42]; 21 of 28770 endpoints miss

The SRAM input hold is set by the advance, which routing cut from 0.909 ns
after the tree to 0.585 ns at the slow corner and 0.212 ns at the fast one.
The flow's global-route hold repair ran 22 minutes and left the
scan-delay SRAM's address at -0.546 ns in its own two-corner view. A session
with only the fast views confirmed that miss (-0.529 ns), with the 2-port
SRAM's hold time at 0.760 ns. The register pairing now fails on other
registers that synthesis renamed (``u_sad_array.partial_high[1]`` and
``u_peak_fit.divide_carry``).

The project's own checks ran on the clean run's final netlist: the scan
shift through all eight chains passed (1,993 x 6, 1,992 and 80 flip-flops),
the four-state reset simulation passed (13 control outputs known in all 610
cycles), and each bad input was rejected. The figures failed on skew and on
the SRAM advance. Utilization was 65.28% and band density 61.58%, and the
ECO's expected cost 3.44% (3,364 a21oi_1 of 97,809 instances).

Clock balance trial
-------------------

Beside the clean run we tried a balance step after the tree on the same
placement. Clock wires over 800 um got buffers, and every subtree whose
latest flip-flop was at least 0.1 ns ahead of the 97th percentile got
``sg13g2_buf_8`` delay buffers (635 in all). After the tree it looked
good, and it was committed (fccdfbb):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run
     - With balance
   * - clk skew after the tree (placement parasitics)
     - 803 ps
     - 527 ps
   * - setup after global-route repair (flow mode)
     - -0.05 ns
     - -0.28 ns
   * - clk skew, routed and extracted
     - 881 ps
     - 877 ps
   * - setup WNS, routed, slow, func
     - -0.889 ns
     - -1.153 ns
   * - hold WNS, routed, slow
     - -0.316 ns
     - -0.373 ns
   * - clock slew, routed, typical
     - 501 ps
     - 375 ps

The gain did not survive routing, and we have not traced why. The step was
taken out again (bfbb1c8). The trial's routed figures come from ``signoff run
--only slack,electrical,clocks`` and ``scripts/figures.py``. Its DRC, LVS
and the other checks were not run.

What was not run
----------------

The SRAM pin buffers (198cd4d) were tried after the tree only. They brought
the fast-corner pin slew from up to 0.102 ns to 0.020 ns with placement
parasitics, and have not been routed. The head's own ``make signoff`` has
not been run, so the figures above belong to 5765062.

The layout picture of the clean run's GDS is ``runs/2026-12-23-clean-routed.png``.
