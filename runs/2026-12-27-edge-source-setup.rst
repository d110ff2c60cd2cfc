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
grew: 118,347 cells against 115,809 for 0b5ed82, and 20,833 um2 more logic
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
538; nothing else in the cycle plan moves. Its synthesis: 116,468 cells,
6,658 um2 more logic than 848eed7, a predicted 56.93% at global placement
(the same sum gave 57.28% for 4dc07dc, as measured).
