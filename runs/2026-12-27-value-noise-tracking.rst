Tracking on a reference without vertical gradient every few rows
=================================================================

With the vertical confidence of c7155ec, static scenes whose reference has
rows of almost no vertical gradient lost segments, whole rows of them, and at
low contrast the field. In such a row most segments were low confidence, yet
the vertical axis still took the whole-row step of a column without a vertex
with a gain near 0.4; retirement followed the few confident segments and
retired rows that segments close to the truth needed; and a lost group that
started at segment 0 re-centred on itself and kept a drift that the
rounded-down drift step never unlearnt. The RTL freeze of 0b5ed82 (after
695e2e0 and 27d2b2c) mends it (plan, Measurement, Tracker update and
Retirement; design review, finding 9). This record gives the model runs,
the bench results and the new layout of both levels.

The scenes
----------

The reference is value noise (``generate_cases.value_noise``): knots 5 pixels
and 5 rows apart, each with a random level in [0, 1), joined bilinearly with
the smoothstep weights ``3t^2 - 2t^3``; grey level ``128 + C (V - 0.5)``. The
smoothstep has no slope at a knot, so every fifth row has almost no vertical
gradient, as a line of text has across the middle of its letters. Every
register is at its reset value, a run starts at ``INIT`` 0, the fill offers
a word a cycle and the camera sends 40 rows at 544 cycles, seen at a static
shift without camera noise.

Run 4 of the ``lost_segment`` case is one such scene: contrast 70, -0.6
pixels and +0.5 rows, image seed 1505. Per row, from the model of c7155ec
and from the model of 0b5ed82 (a script outside the tree that simulates
the case as the generator writes it; mean vertical error of the 64 new
states against +0.5 rows):

.. list-table::
   :header-rows: 1

   * - Row
     - c7155ec: not resident, low, re-centred, mean error
     - 0b5ed82: not resident, low, re-centred, mean error
   * - 0
     - 0, 64, 0, 0.50 rows
     - 0, 64, 0, 0.50 rows
   * - 5 (knot row)
     - 0, 46, 9, 0.19
     - 0, 25, 3, 0.10
   * - 6
     - 1, 15, 1, 0.15
     - 0, 12, 0, 0.09
   * - 10 (knot row)
     - 0, 63, 1, 0.37
     - 0, 36, 0, 0.12
   * - 11
     - 6, 28, 6, 0.27
     - 0, 19, 2, 0.10
   * - 16
     - 60, 62, 60, 0.12
     - 0
   * - 17
     - 24, 39, 26, 0.20
     - 0
   * - 30 (knot row)
     - 0, 63, 1, 0.35
     - 0, 49, 0, 0.15
   * - 39
     - 0, 7, 3, 0.26
     - 0, 22, 3, 0.13
   * - all 40 rows
     - 105 segment rows not resident
     - none

The case generator rejects the case under the model of c7155ec
(``lost_segment: row 6 has segments [30] not resident``) and accepts it under
the model of 0b5ed82. In row 16 of the old model 60 of the 64 segments were
not resident: row 15 is a knot row in which 63 segments were low, and the one
or two confident segments rounded a row below the rest.

Random scenes
-------------

``make knot-scenes`` runs ``model/knot_scenes.py`` at W = 7 and 13: per
width 150 static scenes at a random contrast of 30 to 100, a random shift
within H - 1.5 pixels and 0.3 to 0.5 row either way, and 50 scenes on the
sum of two value noises (knots 5 and 2 apart, weights 0.65 and 0.35,
contrast 255) drifting down half a row per row (``INIT_POS.y`` -0.5,
``INIT_DRIFT.y`` +0.5). A scene fails when any segment is not resident in any
row or the last row's mean vertical error exceeds a row. The same scenes
through other models (``--model``), and ``make band-scenes``'s 150 band
scenes per width:

.. list-table::
   :header-rows: 1

   * - Model
     - knot scenes failed, W = 7
     - W = 13
     - band scenes lost, W = 7
     - W = 13
   * - 20fb7ec
     - 83 of 200
     - 75 of 200
     - 4 of 150
     - 5 of 150
   * - c7155ec
     - 164
     - 172
     - 0
     - 0
   * - 0b5ed82
     - 0
     - 0
     - 0
     - 0

At W = 9 and 11 (not part of ``make knot-scenes``) none of 200 fails either.
About a third of all segment rows are low confidence in these scenes
(171,371 of 512,000 at W = 7).

Each part of the mend, taken out of the model of 0b5ed82 alone (a copy of
the model with one rule put back, through the same script; the copies were
not committed):

.. list-table::
   :header-rows: 1

   * - Taken out
     - knot scenes failed, W = 7
     - W = 13
     - band scenes lost, W = 7 / 13
   * - vertical gain only at ``conf_v >= CONF.threshold``
     - 11
     - 7
     - 0 / 0
   * - rounding of the drift step
     - 0
     - 0
     - 0 / 0
   * - the row held below the anchor
     - 102
     - 88
     - 0 / 0
   * - the anchor (retirement of c7155ec: lowest confident need)
     - 106
     - 100
     - 0 / 0
   * - the re-centring source (left neighbour, segment 1)
     - 0
     - 1 (scene 93: contrast 34, -4.40 px, -0.45 rows; 10 segment rows,
       the field 0.85 rows off)
     - 0 / 0

The rounding of the drift step keeps no segment resident that the other
rules would lose, but it halves the tracking error: the last row's mean
vertical error over the 150 static scenes at W = 7 is 0.106 rows (at most
0.261) with it and 0.234 rows (at most 0.518) without, and over the 50
drifting scenes 0.065 and 0.200 rows. With the floor, a drift of -1 to -3
sixteenths of a row is never unlearnt once the position stays.

Two intermediate rules were laid down and replaced, both in the commits'
messages:

- 695e2e0 anchored the stripe on the fourth-lowest confident need, or the
  highest of fewer. In a row with one or two confident segments that picked
  a segment running down the reference, and base jumped past the field
  (scene 87 at W = 7 in a trial with a horizontal confidence gate: 22
  segment rows not resident).
- 27d2b2c anchored it on the fourth-lowest need over all segments. A model
  scene like the first run of ``lost_segment`` with a blank margin of 160
  pixels (five segments) and re-centring off then held base at 14 from row
  19 on, while the five coasted at the old drift of -0.5 row a row, and
  the whole field followed them up to 17 rows off. 0b5ed82 leaves out the
  segments that have been low confidence for three rows or more: the five
  are let go, re-centre and come back, and base reaches 37 in 40 rows.

A horizontal gate (no horizontal measurement below ``CONF.threshold``) was
tried as well. It mended a W = 13 scene (contrast 34, -4.4 px) in which
segments 0 and 1 learnt a drift of +0.9 px a row from a first-row
measurement of confidence 1, but lost another; the re-centring source
mends the first without it, and it was not taken.

Bench
-----

The bench passes all 12 cases against the regenerated expectations
(``signoff run --only lock,design,bench``), and fails all 12 with the RTL of
c7155ec (``aligned word`` mismatches). ``make bench``: coverage 99.05% of
lines and 97.72% of branches, mutants 30 of 30 and 20 of 20 caught. The unit
tests of the model (``make model-test``) gain
``test_small_drift_decays_while_the_position_stays``,
``test_vertical_axis_coasts_below_the_threshold``, ``test_stripe_need`` and
``test_recentre_source``.

What the bench still doesn't show: in the other runs of ``lost_segment``
the segments under a band of vertical lines are low confidence in every row
and re-centre every third row on the nearest confident segment (run 2: 60
re-centrings in 30 rows, none not resident; run 3: segment 4's vertical
error at most 0.33 row, where c7155ec left up to 0.64). Four or more
segments that fall behind together while they still measure now and then
hold the stripe back.

Layout
------

The flow as it stands, ``make feed-points NUM_CORES=14`` on a clean clone
of 0b5ed82 with an empty build folder, 13:13 to 16:15 (3 h 02 min). A first
start on 27d2b2c was stopped in placement when 0b5ed82 replaced its rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1:43
     - 115,799 cells with ABC's buffers (sign-off's ``synth_cells``; c7155ec:
       115,117); 59,670 logic cells in the size check (c7155ec: 59,361)
   * - floorplan
     - 1:55
     -
   * - global placement (3_3)
     - 48:55
     - utilization 56.77 % (target 56 % +/- 1 %); ``make check-floorplan``
       812 passed
   * - placement repair, detailed placement (3_4, 3_5)
     - 13:53
     - 87,101 cells, band density 54.86 %, setup -0.562 ns on the placement
       estimate (c7155ec: +0.242 ns)
   * - clock tree (4_1)
     - 18:03
     -
   * - global route (5_1)
     - 18:29
     - no overflow; setup -0.54 ns after the stage's repair (c7155ec:
       -0.01 ns), all on the 16 bits of ``u_tracker.retire_row``
   * - detailed route and routed ECO stage (5_2)
     - 1:04:43
     - no DRC marker; setup -0.111 ns at the slow corner on the extracted
       parasitics before the routed ECO stage (12 endpoints) and after it
       (5 endpoints)
   * - final report, GDS
     - about 6
     -

The path to ``retire_row`` at global route: ``retire_centre`` (the
clock-gated step register) launches at 2.82 ns, the four-place insertion
and the anchor compare are ripple chains of ``nand2`` cells (3.3 to 6.5 ns),
the repair strung ten ``rebuffer`` cells on one branch (8.4 to 9.6 ns), and
the row add ends at 10.04 ns against 9.49 ns required. The logic depth is
the RTL's: the cycle plan gives segment 63's retirement one cycle from the
new centre to ``retire_row``. A trial on a copy of the global-route database
that took the 25 ``rebuffer`` cells of the worst paths out
(``remove_buffers``, in an incremental global route) left a driver on a long
net without its buffer (87 ns arrival), which ``repair_timing`` did not
mend; it was not taken further.

Main level, ``signoff run signoff/huallaga_reg.toml -j 14 --record``, 16:15
to 16:38: ``SIGNOFF FAIL huallaga_reg (not signed off): 27 passed; failed:
slack; open: size``.

- slack: ``setup/func/slow_1p08V_125C: -0.11056 ns (at least 0), ref_valid
  to u_ref_fill.ref_ready$_DFF_PN0_/D; 5 of 29703 endpoints miss, by
  0.3309 ns in all``. The other four are ``retire_row[9]``, ``[5]``, ``[6]``
  and ``[0]`` (-0.10, -0.09, -0.03 and -0.01 ns in an OpenROAD session on
  the flow's extracted parasitics). The ``ref_valid`` path is the fill's
  ready logic behind the port's 4.0 ns input budget, which this RTL change
  did not touch; it missed by 4.5 ps on one earlier placement (record of
  the clock-tree trim) and met on the layout of c7155ec. Hold +0.052 ns.
- size: ``59670 cells (at most 46500), buffers and ties aside``.
- Power 139.31 mW on the workload at the typical corner; static IR drop
  0.097 % (VDD) and 0.087 % (VSS); DRC 590 rules, LVS clean, 481,232
  instances compared.

Own checks on the main level (the sign-off script's steps): scan shift
through all eight chains (2,029 or 2,030 flip-flops on ``clk``, 80 on
``reg_clk``), reset simulation (13 control outputs known in all 610
cycles) and the bad-input checks pass. ``make figures``: utilization
64.05 %, band density 60.08 %, ``clk`` skew 162 ps at the slow corner
(fails, at most 150 ps; c7155ec: 227 ps), SRAM clock advance 0.772 ns,
``reg_clk`` skew 45 ps, 3,496 ``a21oi_1`` to replace for the kit update,
94,189 instances with fill cells left out.

Pictures: ``runs/2026-12-27-main-0b5ed82-routed.png`` (``make
layout-image``) and ``runs/2026-12-27-main-0b5ed82-clock-tree.png`` (``make
clock-picture``).

Kit-update ECO
--------------

``make eco NUM_CORES=14`` on the main level's ``6_final.odb``, 16:15 to
17:33, beside the main level's sign-off: 3,496 ``a21oi_1`` swapped, 14
cells added, 3,508 resized (3.74 % of the start), 2,323 moved (2.47 %),
no banned cell, macro or port left or moved.

ECO level, ``signoff run signoff/huallaga_reg_eco.toml -j 14 --record``:
``SIGNOFF FAIL huallaga_reg_eco (not signed off): 28 passed; failed: slack;
open: size``.

- slack: ``setup/func/slow_1p08V_125C: -0.17447 ns (at least 0), ref_valid
  to u_ref_fill.ref_ready$_DFF_PN0_/D; 16 of 29703 endpoints miss, by
  1.996 ns in all``. Hold +0.052 ns.
- frozen passes (3.73 % changed, 2.47 % moved); power 141.83 mW; static IR
  drop 0.093 %; DRC and LVS clean.

Own checks on the ECO level: scan shift and reset simulation pass;
``make figures``: band density 60.84 %, ``clk`` skew 168 ps (fails), SRAM
clock advance 0.771 ns, no banned cell.

Hand-off views
--------------

``make handoff`` on both levels passes (layout views, flat against model
timing, model arcs, and each check's broken input rejected). Worst port
slack at the typical corner, flat and model: main level setup +0.0385 and
+0.0386 ns, hold -1.3397 ns both; ECO level setup -0.0151 and -0.0149 ns,
hold -1.3546 ns both.
