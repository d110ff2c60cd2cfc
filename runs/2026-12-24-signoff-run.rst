make signoff of 4843d6d, with the sign-off runs recorded
=========================================================

``make signoff NUM_CORES=14`` ran on a clean checkout, on a machine that
nothing else used. The flow ran with 14 threads; the two levels' sign-off
runs and checks then ran side by side with 7 or 8 threads each. It carries
the routed ECO stage (``flow/route_eco.tcl``) in a whole run for the first
time, with two additions made during this run: buffers on register clock
pins over the slew limit, and sizing in place of ``repair_design`` for slew
and load.

How the run went
----------------

The run was started on e4ac304 and brought forward twice while it ran, each
time only in files that the flow reads after detailed routing, so that every
stage before kept its inputs and was not redone.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 22:37 to 23:21
     - synthesis, floorplan, placement, clock tree, global route (e4ac304)
   * - 23:28
     - checkout brought forward to 324f8da (clock pin buffers in the routed
       ECO stage), while detailed routing ran
   * - 23:21 to 00:42
     - detailed routing, antenna repair, routed ECO stage (first attempt)
   * - 00:49
     - run stopped; checkout brought forward to 4843d6d (sizing for slew and
       load); the detailed-route stage's results were deleted
   * - 00:50 to 02:08
     - detailed routing and routed ECO stage again, fill, final report, GDS
   * - 02:08 to 02:20
     - main level's own checks; the ECO level's ``make eco`` started
   * - 02:19
     - both sign-off runs refused ``--record`` together with ``--release``
       (``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``)
   * - 02:22 to 02:34
     - ``signoff run signoff/huallaga_reg.toml --record`` by hand; stopped
       after 13 minutes, since slack and clocks passed and their pending rows
       then failed as stale
   * - 02:40
     - pending rows brought up to date (804d1a7); the same run started again

Detailed routing with 14 threads took 56 minutes to its last antenna round,
against 95 minutes with 8 threads on a shared machine in the run of 2e29186.
Both detailed-route attempts reached the routed ECO stage with identical
figures, so the router repeats at a fixed thread count.

Routed ECO stage
----------------

The stage's own report, from parasitics that OpenRCX extracts with the
sign-off rules in a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
     - Slew and load
   * - before the stage
     - -0.134 ns, 2 endpoints
     - -0.065 ns, 21 endpoints
     - one load, ``_185888_/Y`` 0.61 pF against 0.60
   * - clock pin buffers, routed and extracted
     - -0.134 ns, 2 endpoints
     - -0.071 ns, 33 endpoints
     - the same load
   * - first attempt, after ``repair_design``, setup sizing, hold buffers
     - -0.941 ns, 5 endpoints
     - met
     - two loads at 0.30 pF, on new fanout buffers
   * - second attempt, after driver sizing, setup sizing, hold buffers
     - met
     - met
     - none

Clock pin buffers. The clock tree's branch nets into the macro block leave
the band's top edge and run about 750 um to leaf buffers in the block's
channels; the tree builder hangs a few channel flip-flops on those same nets.
At the far end their clock pins read 0.14 to 0.43 ns of slew at the slow
corner on the extracted wires. Eight pins over 0.14 ns got a ``sg13g2_buf_8``
each beside the register::

   [INFO FLW-0970] Clock pin u_bank_array.g_bank\[0\].bank_data\[19\]$_DFF_P_/CLK at 0.429 ns slew on clknet_7_58__leaf_clk_regs: buffer ...
   (and 7 more: bank_data[56], [53], [63], win_row0[42], [59], win_row2[23], partial_low[6][2])

The leaf buffers on the same nets see the same slow edge, and the flip-flops
behind them arrive late. The skew that ``scripts/figures.py`` measures fell
from 854 ps in the run of 2e29186 to 576 ps here; the two runs differ in more
than the clock pin buffers (the scan_en budget, the routed ECO stage), so the
gain is not put down to any one of them.

Slew and load. In the first attempt ``repair_design`` found 16 fanout and 6
load violations and inserted 21 buffers. Their new nets had no extracted
parasitics and read light, so some buffers were of the weakest drive; once
extracted, ``fanout55318`` (``sg13g2_buf_1``) drove 0.292 pF with 1.85 ns of
slew, and setup fell to -0.941 ns on the path from ``u_ref_fill.next_row[2]``
to the banks' address registers. The second attempt sizes the driver of each
pin over its limit up one drive at a time on the extracted parasitics
(``flow/eco_sizing.tcl``) and buffers nothing: ``_185888_`` went from
``sg13g2_inv_2`` to ``inv_4``, setup sizing resized 2 cells, and hold repair
added 43 buffers.

The stage printed ``563 instances added, resized or moved, 0 nets unrouted``.
Hold repair runs a legalization of its own inside ``repair_timing``, and
the count of nets that lost their wires reads 0 in this session, while the
detailed router started from 3,924 violations and ended at 0. Sign-off's LVS
is the check that no net was left open.

Own checks on the main level
----------------------------

- Scan shift through all eight chains (2,009, 2,008 x 6 and 80 flip-flops): PASS.
- Four-state reset simulation: PASS, 13 control outputs known in all 610 cycles.
- ``scripts/figures.py`` on ``6_final.odb``: band density 60.32% PASS; ``clk``
  skew 576 ps at the slow corner FAIL (150); SRAM clock advance 0.593 ns FAIL
  (0.6 to 1.0); ``reg_clk`` skew 46 ps PASS; the ECO's expected cost 3.58%
  (3,266 ``a21oi_1``) PASS. Utilization 64.11% of the core with macros.
- Each check rejects its broken input (banned cells, scan shift, reset
  simulation, figures).

Sign-off, main level
--------------------

``signoff run signoff/huallaga_reg.toml -j 8 --record`` from 02:40. Every
check but DRC had finished by 03:00: 26 pass, among them slack (39 of 39
items: setup, hold, recovery and removal at every corner in both modes),
clocks (16 of 16, clock pin slew included), lvs, ir, rtl, equiv, gatesim,
mutants and routing. electrical is open under its pending row::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_field_store.u_sram.u_sram/A_DOUT[22] 64.01 fF (at most 64)

The same pin in mode shift. The routed ECO stage sizes drivers, and an SRAM
output cannot be sized.

DRC took 7,225 s and passed (3 of 3 items; the SRAMs are black boxes and
density was not checked). The run's last lines::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN huallaga_reg (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: setup slack +0.016 ns and hold
slack +0.009 ns (worst over corners and modes), power 152.37 mW, wire length
5.80 m, cell area 1,735,990 um2, 114,314 cells synthesized, 75,458 timed
endpoints. IR drop passes with the 372 VSS and 360 VDD feed points of
``signoff/huallaga_reg.sources.toml``, which ``make signoff`` rewrites from the
final database (only its header line changes).

ECO level
---------

``make eco`` on the main level's ``6_final.odb``, with the updated kit that
``eco/kit_update.py`` writes (``a21oi_1`` and three delay gates banned,
wire capacitance +8%). Its stage report::

   start instances 91240 (fill cells left out)
   added 251 removed 0 resized 3293 = 3.88 % of the start (at most 10 %)
   moved 2973, nets routed again 0
   banned instances left 0, macros moved 0, ports changed 0

Before the repair, on the updated kit, setup read -0.354 ns on 16 endpoints
at the slow corner and hold -0.054 ns on 51 at the fast one; after it, setup
-0.038 ns on 8 and hold met. ``sg13g2_o21ai_1`` has no stronger drive in
the kit, so the sizing left its three slew pins (2.55 ns against 2.51).

``signoff run signoff/huallaga_reg_eco.toml -j 7 --record`` from 03:13, with
no pending rows for this level. At 03:27 the kernel's OOM killer ended its
main process (11.6 GB; its OOM score had been raised so that the main
level's run, whose DRC shared the machine, would go on), so this level has
no verdict and no rows in ``runs/signoff.csv``. Until then 24 checks had
reported: frozen passes (no macro, port, pin order or outline moved, logic
kept), clocks, routing, gatesim, power, equiv and structure pass among them,
and two checks fail::

   fail setup/func/slow_1p08V_125C: -0.21334 ns (at least 0), u_window_store.read_line[94]$_DFF_P_/Q to u_window_store.dw_pix[42]$_DFF_P_/D; 4 of 29416 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.0385 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_sad_array...offset$_DFF_PN0_/RESET_B; 1 of 1104 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst _177154_/A 2.555 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_sad_array.g_quad[8].quad_row2[27]$_DFF_P_/Q 309.9 fF (at most 300), u_field_store.u_sram.u_sram/A_DOUT[22] 68.92 fF (at most 64)

The same in mode shift. The stage's own report read -0.038 ns and sign-off
reads -0.213 ns on the final database; the cause of that gap was not looked
into in this run.

Own checks on the ECO level's netlist and database: scan shift through all
eight chains PASS, four-state reset simulation PASS, no banned instance in
``6_final.odb`` (``eco/banned_cells.py``), and ``scripts/figures.py``: band
density 61.10% PASS, ``clk`` skew 579 ps FAIL, SRAM advance 0.600 ns FAIL
(reported as under 0.6 before rounding).

From 05:15 the checks that had not run, but DRC, were run on their own
(``signoff run signoff/huallaga_reg_eco.toml -j 14 --only lvs,rtl,ir,goals``,
no sign-off): rtl passes (7 of 7), IR passes (2 of 2) and LVS passes (12 of
12), so the ECO's rerouting left no net open. goals could not be judged in
that run, since it needs the figures of the checks left out (``this run
measured no figure cells_added``). DRC and mutants have not run on this
level, and it has no recorded figures.

Hand-off views
--------------

``make handoff LEVEL=huallaga_reg`` and ``LEVEL=huallaga_reg_eco`` on this
run's final databases, with the sign-off runs' SPEF (one OpenROAD session a
view and corner). Both passed their checks:

.. list-table::
   :header-rows: 1

   * - Check
     - huallaga_reg
     - huallaga_reg_eco
   * - abstract LEF pins against the ports, LEF and GDS size against the die
     - 301 pins, 2,327.52 x 1,799.28 um, passed
     - the same, passed
   * - typical Liberty model against flat timing, 277 data ports
     - largest difference 2.1 ps (tolerance 5 ps)
     - largest difference 2.2 ps
   * - worst port setup slack, flat and model
     - 0.066 and 0.066 ns
     - -0.018 and -0.018 ns
   * - LEF with ``cam_valid`` removed
     - rejected
     - rejected

The check's flat timing reads a worst port hold slack of -1.322 ns (ECO level
-1.361 ns), in the model and flat alike. The model check compares the two
and does not judge hold at the ports, and that figure was not looked into
in this run.
