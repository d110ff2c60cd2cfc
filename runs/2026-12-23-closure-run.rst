Clean make signoff of 2e29186
=============================

``make signoff`` ran on a clean checkout of 2e29186 with eight threads,
beside other work on the same machine. It carries the fixes of the first
closure round: the wire model fitted to the sign-off extraction, the SAD
array's select copies, register names kept through synthesis, the clock
gate clones, scan_en timed in mode shift, port buffers on ``scan_out`` and
the frozen outline.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 17:04 to 17:27
   * - clock tree
     - 17:27 to 17:33
   * - global route and repair
     - 17:33 to 17:43
   * - detailed route and antenna repair
     - 17:43 to 19:18
   * - final report (first attempt, stopped)
     - 19:19
   * - final report, GDS, feed points (resumed)
     - 19:28 to 19:35
   * - sign-off run and the project's checks
     - 19:35 to the end

The final report stopped on the SPEF that it writes itself::

   [ERROR STA-1670] .../6_final.spef line 185, syntax error

The SRAM pin buffers of 198cd4d were named from the SRAM instance's name,
whose escaped brackets left backslashes in eleven net and eleven cell names
(``hreg_sram_clock_leaf_u_bank_array_g_bank\_0\__u_bank_u_sram_A_CLK_net``).
bfa56ba fixes the names in the flow. In this run the 22 names in
``6_1_fill.odb`` were renamed with the same rule in a short OpenROAD
session, and ``make signoff`` was started again in the same checkout, which
redid only the final report and what follows it. Nothing else in the
database changed.

Sign-off
--------

Figures from the sign-off run's report:

.. list-table::
   :header-rows: 1

   * - Check
     - Clean run of 5765062
     - This run
   * - setup, func, slow
     - -0.889 ns, 98 endpoints
     - -0.228 ns, 2 of 29,417 endpoints
   * - hold, worst corner
     - -0.316 ns slow, -0.252 ns fast
     - met slow and typical, -0.036 ns fast on 9 endpoints
   * - electrical
     - 9 slew and 2 load misses, SRAM clock pins over 0.38 ns, no ``scan_out`` port buffers
     - 3 slew pins (worst 2.587 ns against 2.507), one 404.7 fF load
   * - clocks, slew at the typical corner
     - 501 ps, 215 pins
     - 418 ps, 4 pins
   * - rtl
     - 102 registers paired wrongly
     - pass
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations (862 rules), LVS clean
   * - power, func
     - 148.21 mW
     - 152.09 mW (typical corner, bench workload)

Every other check that ran passed: lock, design, bench, size, structure,
coverage, antenna, placement, equiv, crossings, grid, parasitics, corners,
sdc, power, macros, routing, gatesim, mutants, rtl, ir and lvs. The record
check is open under its pending row, since ``runs/signoff.csv`` still holds
the first pass's figures. The verdict is OPEN: 26 checks passed, and slack,
clocks, electrical and record are open under their pending rows.

The project's own checks
------------------------

- Scan shift through all eight chains (2,009, 2,008 x 6 and 80 flip-flops): PASS, 0 mismatches.
- Four-state reset simulation: PASS, 13 control outputs known in all 610 cycles.
- ``scripts/figures.py``: FAIL on ``clk`` skew (854 ps against 150) and SRAM advance (0.589 ns against 0.6). Band density (60.13%) and the ECO's expected cost (3.62%, 3,275 ``a21oi_1``) pass.
- Each check rejects its broken input (scan shift, reset simulation, figures, banned cells).

What failed or went unchecked
-----------------------------

- The run was resumed once, as above, so it is not an unbroken run of one
  commit. The renaming step is not a committed script.
- The routed ECO stage and the ECO level came after this commit and are not
  in this run.
- Detailed routing took 95 minutes, longer than the 54 of the run of
  5765062, because other runs shared the machine.
