Second round of the routed ECO stage, and the kit ECO's setup
=============================================================

The sign-off runs of 4843d6d (``runs/2026-12-24-signoff-run.rst``) left one
item open on the main level and two on the ECO level:

- main level, electrical: ``u_field_store.u_sram.u_sram/A_DOUT[22]`` drove
  64.01 fF against the SRAM output's limit of 64 fF at the slow corner;
- ECO level, slack: setup -0.213 ns on 4 endpoints (``u_window_store``
  ``read_line`` to ``dw_pix``) and recovery -0.039 ns on one (core reset to a
  SAD select copy), slow corner, func;
- ECO level, electrical: three slew pins on the net of one
  ``sg13g2_o21ai_1`` (2.555 ns against 2.507), which has no stronger drive,
  and three loads (``quad_row2[27]`` at 309.9 fF against 300, and two SRAM
  outputs, 68.92 and 68.73 fF against 64).

Diagnosis
---------

SRAM outputs. ``A_DOUT[22]`` of the field store drives one flip-flop,
``read_data_q[22]``, placed 213 um from the pin: 2.6 fF of pin and 66.3 fF
of wire in the ECO level's extraction. An SRAM output has one strength, and
the routed ECO stage sized drivers only, so nothing could mend it. The ECO
level's second SRAM miss, ``u_scan_delay`` ``B_DOUT[20]``, stood at 63.84 fF
on the main level, under the limit only until the kit update's 8% heavier
wires.

The ECO stage's own report. The kit ECO's stage report read setup -0.038 ns
after its repair, and sign-off -0.213 ns. Timing the ECO level's final
database again with its own extraction, with one corner or three loaded and
in either constraint mode, gives -0.2133 ns on ``dw_pix[42]``, as sign-off
does. The gap was in the report: it took the slack of the first path that
``find_timing_paths`` returned, which is the first path group's worst (the
asynchronous group: recovery, -0.0385 ns), not the worst of all groups. Both
stages' reports now take the worst over every group.

The ECO level's setup path. From ``read_line[94]`` to ``dw_pix[42]`` the
path runs through weak drivers on long wires: ``sg13g2_buf_1`` on 177 fF
(0.91 ns slew), ``sg13g2_inv_1`` on 195 fF (1.22 ns), ``sg13g2_nor2_1`` on
161 fF (2.03 ns) and ``sg13g2_a22oi_1`` on 106 fF (1.01 ns). The repair's
sizing follows the worst path at each pass and had resized 18 cells, none of
them on this path, which became the worst only once the resized cells were
rerouted. The recovery path is the core reset's fanout tree, with
``sg13g2_buf_2`` on 472 fF (1.50 ns slew) and ``sg13g2_buf_1`` on 197 fF
(1.24 ns); the repair's setup sizing does not take recovery checks.

Port budgets. The budgets of ``constraints/huallaga_reg.sdc`` follow the
clock tree's mean arrival at the time the file is read. The kit ECO read it
before any parasitics were loaded, so its output budgets came out later than
sign-off's, and its hold repair buffered output ports that sign-off passes
(it started at ``segment_data[8]``, -0.054 ns, in the run of 4843d6d).
Timed on the main level's routed database with the same extraction, hold at
``segment_data[8]`` reads -0.046 ns with the constraints read before the
extraction and +0.092 ns with them read after it (external delay 1.3465 ns
against 1.2082 ns).

Fix
---

``flow/eco_common.tcl`` now holds what the routed ECO stage
(``flow/route_eco.tcl``) and the kit ECO (``eco/eco.tcl``) share:
extraction, the report, the snapshot, legalization of changed cells,
unrouting and routing, and one repair round. Both read the constraints again
once the first extraction is loaded. Both gain a second round
(``flow/eco_sizing.tcl``):

- drivers that cannot be sized get a ``sg13g2_buf_4`` beside them that takes
  every load of their net: SRAM outputs whose load at the slow corner is at
  85% of their Liberty limit or more (90% in the kit ECO, which starts from
  the main level's buffered outputs), and cells with no stronger drive that
  are over a slew or load limit;
- the buffers are legalized with every other cell locked, routed and
  extracted before anything is sized for them;
- the repair round then also sizes up, one drive at a time for up to three
  rounds, every driver with an output slew over 0.4 ns at the slow corner on
  each path that fails a max check there, recovery included, clock nets left
  alone; then setup sizing and hold buffers as in the first round.

The unroute count is mended too: it read 0 nets for hundreds of changed
cells, because the incremental global router takes the wires of nets whose
cells move. It now counts every touched net (in the kit ECO's first round,
10,413 nets to route again, none of which still had wires).

How the main level was brought forward
--------------------------------------

The checkout of the run of 4843d6d was brought forward to 9641e8a. Only the
routed ECO stage's second part is new, so it was run alone on that stage's
saved result (``5_2_route.odb``), with a driver script that loads the
database as ``detail_route.tcl`` does, reads the constraints, loads the first
part's last extraction and sources ``flow/route_eco.tcl`` with
``HREG_ROUTE_ECO_FROM=second``; the flow's fill, final report and GDS steps
followed. The driver read the constraints before it loaded the extraction, so
the second round's hold repair saw the output ports at -0.045 ns on 48
endpoints and added 7 hold buffers there, which a whole run of ba2115a
(constraints read again after the extraction) would not add; the hold
repair's own legalization moved 265 further cells, whose nets were routed
again.

The second part's stage report on the main level::

   outputs (buffers routed and extracted): setup met, hold -0.045 ns on 48 endpoints (fast, output ports)
   final: setup, hold, slew and load all met

Buffered: ``u_field_store`` ``A_DOUT[22]`` (64.01 fF) and ``A_DOUT[49]``
(56.00 fF), ``u_scan_delay`` ``B_DOUT[20]`` (63.84 fF).

What became of that run
-----------------------

``signoff run signoff/huallaga_reg.toml -j 8 --record`` started on that
database (checkout at cd8cc16). Before its DRC had ended, every other check
had passed, electrical and slack among them, together with lvs, ir, rtl,
equiv, gatesim and mutants. The project's own checks on the same database:
scan shift through all eight chains PASS, four-state reset simulation PASS,
band density 60.38% PASS, ``clk`` skew 577 ps FAIL, SRAM clock advance
0.594 ns FAIL (flip-flops' mean arrival 2.690 ns, SRAMs' 2.096 ns), the ECO's
expected cost 3.57% PASS, utilization 64.15%. ``make handoff`` built and
checked the main level's views. The ECO level's ``make eco`` had passed its
first round (setup -0.353 ns on 10 endpoints before, -0.124 ns on 6 after)
and had buffered ``A_DOUT[56]`` (61.21 fF) and the ``o21ai_1`` of the slew
miss in its second.

The machine that held these runs was then replaced, and every result under
``build/`` went with it. The sign-off run had no verdict and wrote nothing to
``runs/signoff.csv``; the figures above are from its console and the checks'
logs as read while it ran, and count for nothing. The database was in any
case a brought-forward one with the seven extra hold buffers. The block was
then rebuilt from a clean checkout of ba2115a with one whole ``make signoff``
(``runs/2026-12-24-clean-make-signoff.rst``).
