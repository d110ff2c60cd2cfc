Re-centring source at the reference's edges, and setup at 135 MHz
=================================================================

The RTL freeze of 0b5ed82 had two defects. On a printed web whose texture
continues past the reference's edges, a re-centred segment could take the
state of the edge segment that the web moves towards, whose window reads
zero words past the row and which is then often confident while wrong. And
its layout missed setup at 135 MHz on both levels, on the retirement's new
anchor logic and on the port path from ``ref_valid`` to ``ref_ready``. The
RTL freeze of 4dc07dc mends both (plan, Tracker update, step 7; design
review, finding 9). This record gives the model runs, the bench results
and the new layout of both levels.

The scenes
----------

``make edge-scenes`` runs the 200 scenes of ``make knot-scenes`` at each of
W = 7 and 13 (150 static on value noise of contrast 30 to 100 at a static
shift, 50 drifting half a row per row) with one change: the noise is drawn
2,080 pixels wide from the scene's seed, its pixels 16 to 2,063 are the
reference, and the camera samples the whole of it at pixel + 16 + shift, so
it sees the texture continue past both edges. The segment at the edge that
the scene moves towards (63 for a positive horizontal shift, 0 for a
negative one) is exempt. A scene fails when any other segment is not
resident in any row from row 2, or when in any row from row 10 the mean
error over the other segments exceeds one pixel or one row.

.. list-table:: ``model/knot_scenes.py --continued``, scenes that fail
   :header-rows: 1

   * - Model
     - W = 7
     - W = 13
   * - 0b5ed82 (any confident segment is a source)
     - 0 of 200
     - 6 of 200: static scenes 0 and 68 (mean error 1.18 and 1.32 pixels in
       rows 19 and 34), 24, 93, 101 and 142 (segments 40, 1, 0 and 0 and 8
       not resident in rows 31, 6, 33 and 26)
   * - 4dc07dc (a source's window lies within the row)
     - 0 of 200
     - 0 of 200

Static scene 0 at W = 13 (seed 5600, contrast 32, +3.35 pixels, -0.38
row), per row over the 63 segments other than segment 63: not resident,
low confidence, re-centred, mean error in pixels and rows (a script outside
the tree that runs the scene through each model):

.. list-table::
   :header-rows: 1

   * - Row
     - 0b5ed82
     - 4dc07dc
   * - 18
     - 0, 54, 8, 0.28, 0.06
     - 0, 54, 8, 0.16, 0.05
   * - 19
     - 0, 62, 17, 1.18, 0.24
     - 0, 62, 17, 0.18, 0.04
   * - 20
     - 0, 52, 26, 0.70, 0.26
     - 0, 63, 28, 0.19, 0.15
   * - 21
     - 0, 48, 12, 0.26, 0.30
     - 0, 37, 12, 0.16, 0.06
   * - rows 10 to 39, worst
     - 1.18 pixels, 0.30 rows
     - 0.19 pixels, 0.23 rows
   * - rows 10 to 39, mean
     - 0.253 pixels, 0.144 rows
     - 0.158 pixels, 0.096 rows

At W = 7 no scene fails under either model, but the rule changes the states
in 120 of the 150 static scenes. The worst mean horizontal error from row
10 falls in 72 of them, rises in 16 (by at most 0.005 pixel) and stays
in 32; in scene 132 (contrast 35, -1.42
pixels, +0.39 rows), which became run 5 of the ``lost_segment`` case, it
falls from 0.58 to 0.16 pixel.

``make knot-scenes`` (zeros past the edges) and ``make band-scenes`` still
fail none of their scenes at either width.

Bench
-----

On 607e649, ``make bench`` (sign-off's lock, design, bench, coverage and
mutants): all 12 cases pass, 99.05% of lines and 97.72% of branches
covered, mutants 30 of 30 and 20 of 20 caught. With the cases as
regenerated at 3ddfe40 (before the retirement cycle moved), the RTL of
0b5ed82 fails four of them (``lost_segment``, ``registers``, ``runs`` and
``underrun_framing``, the runs that the source rule changes) and passes the
other eight; run 5 of ``lost_segment`` on its own has 1,036 of its 2,560
segment words changed by the rule. ``tb/unit/hreg_front.sh`` passes at W =
7 and 13 with a stand-in for the fill's kit multiplexer.
``tb/unit/run_tracker.sh`` fails (3,795 errors) on 0b5ed82 and on 607e649
alike: its reference predates the vertical confidence of c7155ec, and no
make target runs it (README, known weaknesses).

Setup: two tries at the retirement
----------------------------------

On the layout of 0b5ed82 the retirement's one-cycle path (retire_centre,
the four-place insertion, the anchor compare, the decrement and the 18-bit
row add into ``retire_row``) missed by up to 0.10 ns, and the port path
from ``ref_valid`` to ``ref_ready`` by 0.111 ns: the port joined the
stripe-limit comparisons, whose inputs come from the band, deep in the
logic that synthesis had built.

4dc07dc formed the row sums of every candidate anchor (the new centre,
``least_all``, ``least[2]`` and ``least[3]``, each also less one) beside the
comparisons, which only selected among them. A SAT miter in yosys found no
input on which it differed from the former logic, and found a
counterexample on a copy with one select broken. Its layout reached
detailed placement with setup -0.012 ns (on ``u_cam_in``), ``retire_row``
+0.462 ns and the ``ref_valid`` paths +1.2 ns or better on the placement
estimate (an OpenROAD session on ``3_5_place_dp.odb``). But its synthesis
grew: 118,337 cells against 115,799 for 0b5ed82, and 20,833 um2 more logic
besides buffers, as ABC's area script upsized about ten thousand cells
across the block (``nand2_2`` 119 to 1,509, ``buf_8`` 562 to 6,470).
Utilization at global placement was 57.28% against the target of 56% +/-
1% that ``make check-floorplan`` holds, so that run was stopped after the
tree stage began.

Synthesis of one change at a time on 848eed7 (``make synth``, logic area
besides buffers against 848eed7): the fill's multiplexer +900 um2, the
source flag -180 um2, the side-by-side sums +17,700 um2. The upsizing
followed every version of the retirement that was tried, also a lighter
one with three sums, so 607e649 keeps the former arithmetic and moves it a
cycle later instead: the places are stored at segment 63's output step as
for every segment, and in the next cycle the row is formed from those
registers alone. ``base`` and ``ref_ready`` move at cycle 539 instead of
538; nothing else in the cycle plan moves. Its synthesis: 116,458 cells,
6,658 um2 more logic than 848eed7, a predicted 56.93% at global placement
(the same sum gave 57.28% for 4dc07dc, as measured).

Layout of 607e649
-----------------

The main level was laid out with the flow as it stands in a fresh clone
with an empty ``build/``: ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``,
started at 607e649 on 2026-12-28 at 00:04 UTC. It runs the flow to GDS and
the feed points, then sign-off of the main level with the kit-update ECO
built beside it, the main level's own checks, and sign-off and own checks
of the ECO level.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1:09
     - 116,458 cells with ABC's buffers (0b5ed82: 115,799)
   * - floorplan
     - 1:25
     -
   * - global placement (3_3)
     - 36:37
     - utilization 56.94 % (target 56 % +/- 1 %)
   * - placement repair, detailed placement (3_4, 3_5)
     - 10:01
     - 86,978 cells, band density 54.81 %, setup +0.162 ns on the placement
       estimate (0b5ed82: -0.562 ns); ``retire_row`` +0.585 ns and the
       ``ref_valid`` paths +1.19 ns or better (an OpenROAD session on
       ``3_5_place_dp.odb``)
   * - clock tree (4_1)
     - 13:44
     -
   * - global route (5_1)
     - 13:56
     - setup -0.530 ns before the stage's repair (``retire_row[12]``,
       ``u_peak_fit.best_two``, ``u_sad_array``, ``ref_ready`` among 171
       endpoints), +0.052 ns after it; hold +0.050 ns (0b5ed82: -0.54 ns
       after the repair)
   * - detailed route and routed ECO stage (5_2)
     - 1:33:26
     - no DRC marker; no failing setup or hold endpoint at the slow or the
       fast corner on the extracted parasitics before the routed ECO stage
       or after it; the stage sized three buffers up for slew and load (two
       of them on SRAM data inputs) and put a buffer beside
       ``u_bank_array.win_row1[25]``, whose output slew was over its limit
       with no stronger drive

Main level, huallaga_reg
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/huallaga_reg.toml -j 14 --record`` ends in ``SIGNOFF
OPEN huallaga_reg (not signed off): 28 passed; open: size``.

- slack: 39 of 39 items pass. Setup at the slow corner in func ``0.062597
  ns (at least 0), u_tracker.pred_v[8]$_DFFE_PP_/Q to
  u_bank_array.pin_enable[0]$_DFF_PN0_/D``; hold at the fast corner
  ``0.050189 ns``, from ``u_sad_array.beat_delay[4][5]`` to
  ``u_sad_array.sad[18][8]``; output setup to ``ref_ready`` +0.323 ns;
  recovery +2.35 ns. 76,248 endpoints timed.
- size: ``60015 cells (at most 46500), buffers and ties aside; 31000
  planned`` (open; ``signoff/pending``).
- power 138.6 mW on ``case=workload`` at the typical corner, 100 % of 292,952
  pins annotated; static IR drop 0.094 % (VDD) and 0.093 % (VSS).
- DRC: 590 KLayout rules, clean; the kit's extra rules and density were
  not run (``[decks] extra_rules = false``). LVS: 482,584 instances, 94,278
  nets and 301 ports compared, no open, short or port fault.

Own checks on the main level (the sign-off target's steps): scan shift
through all eight chains (2,030 or 2,031 flip-flops on ``clk``, 80 on
``reg_clk``) and the reset simulation (13 control outputs known in all 610
cycles) pass, and the bad-input runs of those checks fail as they must.
``make figures``: utilization 63.90 %, band density 59.78 %, ``clk`` skew
202 ps at the slow corner (fails, at most 150 ps; 0b5ed82: 162 ps), SRAM
clock advance 0.768 ns, ``reg_clk`` skew 33 ps, 3,403 ``a21oi_1`` to
replace for the kit update, 93,767 instances with fill cells left out.

Pictures: ``runs/2026-12-28-main-607e649-routed.png`` (``make
layout-image``) and ``runs/2026-12-28-main-607e649-clock-tree.png`` (``make
clock-picture``).

Kit-update ECO, huallaga_reg_eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` at 7 threads beside the main level's sign-off: before its
repair the heavier wires left setup at -0.186 ns on 4 endpoints at the slow
corner, -0.023 ns on 2 after the first round, and none after the second.
``eco_changes.txt``: 12 added, 3,414 resized (3.65 % of 93,767 instances),
2,209 moved (2.36 %), no banned instance left, no macro or port moved.

``signoff run signoff/huallaga_reg_eco.toml -j 14 --record`` ends in
``SIGNOFF OPEN huallaga_reg_eco (not signed off): 29 passed; open: size``.
Setup +0.031 ns at the slow corner in func
(``u_tracker.row_is_first`` to ``u_tracker.axis_state[1].n_pos_q[0]``), hold
+0.051 ns at the fast corner; frozen passes (no port, pin, logic or outline
change); power 141.1 mW; static IR drop 0.103 % (VDD); DRC (590 rules)
and LVS (477,704 instances) clean.

Own checks on the ECO level: scan shift and reset simulation pass, no
banned cell; ``make figures``: band density 60.52 %, ``clk`` skew 200 ps
(fails), SRAM clock advance 0.768 ns. ``make signoff`` therefore exits with
an error, on both levels' figures alone.

Hand-off views: ``make handoff LEVEL=huallaga_reg`` passes (6 min); worst
port slack at the typical corner -0.1116 ns flat and -0.1113 ns on the
model, hold -1.3511 ns both. It was not run on the ECO level.
