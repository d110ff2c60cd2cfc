Vertical confidence: a segment at the edge of a band of vertical lines
=======================================================================

A segment at the edge of a band of vertical lines, with a few textured
pixels beside the lines, measured its vertical shift with the confidence of
its horizontal fit, stepped a row up in every row, held the stripe back as a
confident segment and took most of the field with it. c7155ec gives the
vertical axis its own confidence and measures no vertical shift against the
zero row above the image (plan, Measurement; design review, finding 9). This
record gives the model runs that show the defect and the mend, the bench
results, and the new layout of both levels.

Model
-----

Run 3 of the ``lost_segment`` case is the band-edge scene: the registers at
their reset values, a run started at ``INIT_POS`` 0, the fill offering a word
a cycle, a texture with a band of vertical lines over pixels 134 to 237 seen
at +1.3 pixels and -0.3 rows, 24 rows at 544 cycles. Segment 4 (pixels 128
to 159) holds six textured pixels. Segment 4 and the segments clear of the
band (all but 4 to 7), per row, from the model before c7155ec (the model of
ced8a57 with the case generator of c7155ec) and from the model of c7155ec:

.. list-table::
   :header-rows: 1

   * - Row
     - before: segment 4 ``m_y``, conf, new ``pos_y``
     - before: clear segments not resident, mean error
     - c7155ec: segment 4 ``m_y``, ``conf_h``/``conf_v``, new ``pos_y``
     - c7155ec: clear segments not resident, mean error
   * - 0
     - +0.56, 255, +0.50
     - 0, 0.74 rows
     - +0.56, 255/0 (top row above the image), 0.00
     - 0, 0.30 rows
   * - 5
     - -1.00, 255, -0.81
     - 0, 0.08
     - -0.75, 255/37, -0.63
     - 0, 0.08
   * - 7
     - -3.00, 255, -2.38
     - 0, 0.07
     - -2.00, 255/9 (low), -1.19
     - 0, 0.08
   * - 10
     - -6.00, 255, -5.19
     - 0, 0.08
     - -0.44, 255/62, -0.69
     - 0, 0.08
   * - 11
     - -7.00, 255, -6.06
     - 50 of 60, 0.81
     - 0.00, 255/11 (low), -0.56
     - 0, 0.07
   * - 12
     - -8.00, 255, -7.75
     - 53, 6.13
     - -0.62, 255/18, -0.63
     - 0, 0.07
   * - 23
     - invalid (re-centred since row 13), -1.06
     - 20, 13.69
     - 0.00, 255/40, -0.56
     - 0, 0.08

Before the mend the generator rejects the case: ``lost_segment: row 11 flags
segments [0, 1, 2, 8, 9, ...], which have structure``. With it, segment 4 is
low in 7 of the 24 rows, its ``pos_y`` stays between -1.19 and 0.00 rows
(truth -0.30), and no segment clear of the band is flagged in any row after
the first, whose every segment has its top window row above the image.

``make band-scenes`` runs ``model/band_scenes.py``: 150 random static scenes
per width, with the band at a random place (96 to 200 pixels wide) and a
random shift within H - 1.5 pixels and half a row. A scene loses the field
when more than half of the segments clear of the band are not resident in
some row, or when they end more than a row off on average.

.. list-table::
   :header-rows: 1

   * - Model
     - W = 7
     - W = 13
   * - ced8a57 (``--model`` pointing at its ``huallaga_model.py``)
     - 4 of 150 lose the field (exit 1)
     - 5 of 150 (exit 1)
   * - c7155ec
     - 0 of 150
     - 0 of 150

The scenes that the earlier model lost, as the script prints them::

   scene  35: band 224 to 382, shift -0.22 px -0.28 rows: up to 59 of 59 segments clear of the band not resident, last row 6.69 rows off on average
   scene  70: band 1422 to 1594, shift -0.26 px +0.41 rows: up to 58 of 58 segments clear of the band not resident, last row 2.14 rows off on average
   scene 102: band 4 to 104, shift -1.27 px -0.30 rows: up to 60 of 60 segments clear of the band not resident, last row 12.23 rows off on average
   scene 132: band 904 to 1024, shift +1.45 px -0.43 rows: up to 59 of 59 segments clear of the band not resident, last row 0.21 rows off on average
   W = 7: 4 of 150 scenes lose the field
   scene  20: band 1149 to 1342, shift +0.53 px +0.21 rows: up to 57 of 57 segments clear of the band not resident, last row 6.35 rows off on average
   scene  40: band 529 to 706, shift +3.50 px +0.43 rows: up to 57 of 57 segments clear of the band not resident, last row 5.01 rows off on average
   scene  86: band 1884 to 2042, shift -4.47 px +0.35 rows: up to 58 of 58 segments clear of the band not resident, last row 0.25 rows off on average
   scene 105: band 166 to 349, shift -0.21 px -0.38 rows: up to 58 of 58 segments clear of the band not resident, last row 10.83 rows off on average
   scene 141: band 926 to 1087, shift +4.29 px -0.34 rows: up to 47 of 58 segments clear of the band not resident, last row 0.25 rows off on average
   W = 13: 5 of 150 scenes lose the field

A first version of the mend took the vertical measurement noise from the
vertical confidence alone. In the ``drift_limits`` case, whose rows 14 to 16
jump 6 pixels beyond the window, segment 54 then took a false match (``conf_h``
20, ``conf_v`` 211) as a confident vertical step and ended 2.8 rows off. The
vertical noise entry follows the measurement's confidence, the lower of the
two, since a vertical step is only as good as the match it comes from; the
horizontal entry still follows ``conf_h``. With that, segment 54 stays within
0.4 rows as before.

Other cases. Every case was generated again; only the expected words
changed, and the ``lost_segment`` case gained run 3 (end edge 45,933). In
``runs``, 21 segments of run 4's last row are not resident where 22 were:
segment 13, at the boundary of the part of the web that drifts off the
stripe, stays resident. In ``drift_limits`` the first row of each run
now has all 64 segments low (top row above the image), and the worst
vertical error in rows 16 to 19, after the jump, is 1.66, 1.29, 0.91 and
0.48 rows where it was 1.73, 1.35, 0.73 and 0.41.

Bench
-----

``make bench NUM_CORES=4`` at c7155ec (sign-off of lock, design, bench,
coverage and mutants)::

   PASS  bench        16 of 16 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 250 s

Lines 99.01 %, branches 97.64 %; mutants 30 of 30 and control mutants 20 of
20 caught. The RTL of ced8a57 run against the new cases (a worktree of
ced8a57 with the cases and the run list of c7155ec, ``signoff run --only
lock,design,bench``) fails every case, first in row 0, where the zero row
above the image no longer gives a vertical measurement, e.g. ``lost_segment:
ERROR edge 2180: segment word 12: e0020018, expected 40020018``.

Main level
----------

A clone of the repository at c7155ec under ``/var/cache``, with an empty
build folder, fast-forwarded to 31f9e64 during placement (documents, the
band-scene script and a Makefile target only). ``make feed-points
NUM_CORES=14``, 2026-12-27 04:59 to 08:37 UTC, the flow as it stands:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1:50
     - 115,117 cells with ABC's buffers (sign-off's ``synth_cells``; the
       layout of 96ef468: 114,255)
   * - floorplan
     - 2:25
     -
   * - global placement (3_3)
     - 54:52
     - utilization 56.75 % (target 56 % +/- 1 %)
   * - placement repair, detailed placement (3_4, 3_5)
     - 15:56
     - 86,534 cells, band density 54.85 %, setup +0.242 ns on the
       placement estimate
   * - clock tree (4_1)
     - 17:33
     - ``clk`` flip-flops spread 0.193 ns, 1st to 99th percentile 0.118 ns
       after the trim
   * - global route (5_1)
     - 15:02
     - no detour moved; no overflow on any layer; setup +0.043 ns and
       26 hold buffers after the stage's repair (global-route estimate);
       ``clk`` spread 0.225 ns, SRAM clock pins 0.86 to 0.90 ns ahead
   * - detailed route, antenna repair, routed ECO stage (5_2)
     - 1:31:13
     - 0 router violations after the 9th iteration; 0 antenna violations;
       the routed ECO stage ended with every path met at the slow and fast
       corners
   * - fill, report, GDS, feed points
     - about 11 min
     -

``signoff run signoff/huallaga_reg.toml -j 14 --record``, 08:37 to 09:08,
beside the kit-update ECO build::

   PASS  slack        39 of 39 items passed, 382 s
   PASS  clocks       16 of 16 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  lvs          12 of 12 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 1818 s
   SIGNOFF OPEN huallaga_reg (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The size check reads 59,361 cells, buffers and ties aside, against at most
46,500. The DRC left out the kit's extra rules (``[decks] extra_rules =
false``), as a release run does; they were not run on this GDS.

Own checks on ``6_final``, 09:08 to 09:18:

- ``make scan-sim``: PASS, eight chains of 2,013 (six), 2,012 and 80
  flip-flops shift exactly (138 s).
- ``make reset-sim``: PASS, 13 control outputs known in all 610 ``clk``
  cycles from reset.
- ``make figures``: FAIL on the ``clk`` skew alone::

     PASS  band density 59.61 % after the clock tree, at most 70 %
     FAIL  clk flip-flop skew 227 ps at the slow corner, at most 150 ps
     PASS  clk SRAM clock advance 0.792 ns at the slow corner, 0.6 to 1.0 ns
     PASS  reg_clk flip-flop skew 24 ps at the slow corner, at most 150 ps
     PASS  ECO cost 3.45 % of instances, under 6 %

- ``make check-bad-inputs``: each check rejected its broken input (3,203
  banned cells in the main level's netlist, a broken scan link and enable,
  an open reset pin, a floorplan without its band).

The ``clk`` skew. ``make clock-breakdown`` with the sign-off run's
extracted parasitics (midpoint of early and late arrival): 14,090
flip-flops, mean 2.513 ns, spread 0.215 ns at the slow corner (0.107 ns at
the fast corner). No one subtree carries it, as the accumulator gate's did
on the layout of 96ef468:

- The six gated subtrees of the window store (6,912 flip-flops) span 2.429
  to 2.619 ns; the earliest leaves (2.429 ns) are under the hold gate and
  the latest window-store leaves under chain 4's gate.
- The latest leaves of all are in the macro block (``u_field_store``'s
  read register, 2.644 ns) and in the west of the upper band (2.643 ns).
- The accumulator gate's subtree spans 2.490 to 2.581 ns.

The tree step was not changed for this layout, so the flow's tree on the new
placement gives a wider spread than on the last one (177 ps there).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 96ef468
     - Layout of c7155ec
   * - setup slack, worst corner and mode
     - +0.1195 ns
     - +0.2127 ns (slow corner, ``ref_ready`` output)
   * - hold slack
     - +0.0506 ns
     - +0.0507 ns
   * - power over the bench's workload
     - 138.47 mW
     - 137.97 mW
   * - static IR drop, worst net
     - 0.11 %
     - 0.18 % (VDD; VSS 0.10 %)
   * - cells, size check
     - 58,913
     - 59,361
   * - wire length
     - 5.83 m
     - 5.94 m
   * - ``clk`` skew, ``make figures``
     - 177 ps
     - 227 ps
   * - SRAM clock advance
     - 0.759 ns
     - 0.792 ns

Pictures: ``runs/2026-12-27-main-c7155ec-routed.png`` (``make
layout-image``) and ``runs/2026-12-27-main-c7155ec-clock-tree.png`` (``make
clock-picture``).

Kit-update ECO
--------------

``make eco NUM_CORES=14`` on the main level's ``6_final.odb``, 08:37 to
09:52, beside the main level's sign-off. On the updated kit before any
change, setup and hold met at every corner, and nine pins missed the slew
limit by up to 0.07 ns. The script swapped the 3,203 banned
``sg13g2_a21oi_1`` and repaired slew and load by sizing, with an output
buffer where one driver had no stronger size, and setup and hold in rounds
(12 hold buffers). After its first reroute the slow corner missed setup by
0.034 ns on two endpoints, which the following rounds repaired by sizing.
Its last timing on its own extraction met setup and hold at the slow,
typical and fast corners::

   start instances 92938 (fill cells left out)
   added 18 removed 0 resized 3216 = 3.48 % of the start (at most 10 %)
   moved 2047 = 2.20 % of the start (2047 of them resized, 0 kept their master)
   nets routed again 10064 (summed over the rounds)
   banned instances left 0, macros moved 0, ports changed 0
   banned cells: PASS: none of 479111 instances in .../eco/6_final.odb uses one of 4 banned cells

``signoff run signoff/huallaga_reg_eco.toml -j 14 --record``, 09:52 to
10:19::

   PASS  slack        39 of 39 items passed, 401 s
   PASS  frozen       7 of 7 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 643 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  lvs          12 of 12 items passed, 1624 s
   PASS  drc          3 of 3 items passed, 1627 s
   SIGNOFF OPEN huallaga_reg_eco (not signed off): 29 passed; open: size; not applicable: rebuilt, levels, faults, record

The two runs wrote both levels' rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Main level
     - ECO level
   * - setup slack, worst corner and mode
     - +0.2127 ns
     - +0.0345 ns
   * - hold slack
     - +0.0507 ns
     - +0.0424 ns
   * - power over the bench's workload
     - 137.97 mW
     - 140.36 mW
   * - static IR drop, worst net
     - 0.18 %
     - 0.19 %
   * - changed and moved instances (``eco_changed_pct``, ``eco_moved_pct``)
     -
     - 3.47 % and 2.20 %
   * - wire length
     - 5.94 m
     - 5.95 m

Own checks of the ECO level, 10:19 to 10:24: ``make scan-sim VARIANT=eco``
passes (the same eight chains, 117 s), ``make reset-sim VARIANT=eco``
passes, and ``make figures VARIANT=eco`` fails on the ``clk`` skew alone::

   PASS  band density 60.32 % after the clock tree, at most 70 %
   FAIL  clk flip-flop skew 231 ps at the slow corner, at most 150 ps
   PASS  clk SRAM clock advance 0.787 ns at the slow corner, 0.6 to 1.0 ns
   PASS  reg_clk flip-flop skew 24 ps at the slow corner, at most 150 ps
   PASS  ECO cost 0.00 % of instances, under 6 %

Hand-off views
--------------

``make handoff LEVEL=huallaga_reg NUM_CORES=4`` (09:41 to 09:48) and
``LEVEL=huallaga_reg_eco`` (10:25 to 10:32) built the views of both levels
and passed their checks: LEF and GDS against the database, the typical
Liberty model against the flat timing (largest difference 0.0031 and
0.0030 ns over 277 ports, within 5 ps), the LEF without ``cam_valid``
rejected, and ``make model-arcs``, which read two tables of
``align_data[11]`` between the index points 0.001 and 0.0468 pF on each
corner and refused the 1 pF load. Worst arcs, ns (main level / ECO level):

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min to max
     - 1.572 to 2.544 / 1.594 to 2.564
     - 1.028 to 1.625 / 1.044 to 1.648
     - 0.713 to 1.130 / 0.725 to 1.138
   * - ``cam_*`` setup / hold
     - 0.383 / 1.986; 0.433 / 2.005
     - 0.205 / 1.244; 0.243 / 1.254
     - 0.085 / 0.854; 0.105 / 0.859
   * - ``ref_*`` setup / hold
     - -0.348 / 1.891; -0.314 / 1.908
     - -0.210 / 1.222; -0.193 / 1.232
     - -0.170 / 0.851; -0.153 / 0.858
   * - ``reg_*`` setup / hold (``reg_clk``)
     - -0.200 / 0.389; -0.198 / 0.394
     - -0.146 / 0.253; -0.145 / 0.255
     - -0.117 / 0.179; -0.116 / 0.181
   * - ``align_*``, ``segment_*`` clock-to-output
     - 3.644 / 3.727
     - 2.279 / 2.329
     - 1.520 / 1.549
   * - ``ref_ready`` clock-to-output
     - 5.250 / 5.373
     - 3.286 / 3.362
     - 2.188 / 2.232
   * - ``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)
     - 1.357 / 1.372
     - 0.853 / 0.862
     - 0.568 / 0.572

``doc/integration.rst`` still describes release 1.0's views.

Not run on this layout
----------------------

- The kit's extra DRC rules (``extra_rules = true``) on either GDS.
- A release run (``--release``) and a release: the size row stands, so no
  sign-off run can end in SIGNOFF PASS.
