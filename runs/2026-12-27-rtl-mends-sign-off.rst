Sign-off of both levels of the RTL freeze at 20fb7ec
====================================================

This record follows ``runs/2026-12-26-rtl-mends-layout.rst``. That layout
(92ed687) held 203 ``sg13g2_dlygate4sd3_1``, which the kit update bans, so
its kit-update ECO stopped. 96ef468 sets the flow's dont-use cells before
the global-route hook repairs. Here the main level was built again from
global route at 96ef468, signed off, and the kit-update ECO was made on it
and signed off. All runs are in one clone of the repository, whose build
folder had been made by the clean build of that record up to the tree
stage (20fb7ec; global route and later stages at 96ef468; the commits in
between change only documents). Fourteen threads.

Main level
----------

``make feed-points NUM_CORES=14``, from 2026-12-26 21:37 to 23:21 UTC. The
stages up to the tree were up to date and did not run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route (5_1)
     - 19:56
     - detours: two rounds, 7 and 4 cells moved; worst setup -0.705 ns
       before, -0.006 ns after the moves and repair (placement estimate);
       +0.016 ns after the stage's repair (global-route estimate); ``clk``
       arrival spread 0.159 ns, 1st to 99th percentile 0.100 ns
   * - detailed route, antenna repair, routed ECO stage (5_2)
     - 1:33:09
     - 0 router violations; antenna repair 29, 3 and 1 diodes in three
       rounds; the routed ECO stage found every path met at both corners
       on the sign-off extraction
   * - fill, report, GDS
     - 9:35
     -

No ``sg13g2_dlygate4sd*`` is left in ``6_final.v`` (``grep -c`` returns 0),
and the banned-cell check of ``make check-bad-inputs`` finds only the 3,368
``sg13g2_a21oi_1`` that the kit-update ECO replaces.

``signoff run signoff/huallaga_reg.toml -j 14 --record``, 23:22 to 23:52,
beside the kit-update ECO build::

   PASS  slack        39 of 39 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 809 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  lvs          12 of 12 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 1827 s
   SIGNOFF OPEN huallaga_reg (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The DRC left out the kit's extra rules (``[decks] extra_rules = false``),
as a release run does; they were not run on this GDS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Layout of 92ed687
     - Layout of 96ef468
   * - setup slack, worst corner and mode
     - +0.2022 ns
     - +0.1195 ns (slow corner)
   * - hold slack
     - +0.0501 ns
     - +0.0506 ns (fast corner)
   * - power over the bench's workload
     - 138.45 mW
     - 138.47 mW (clock network 43.70 mW)
   * - static IR drop
     - 0.11 %
     - 0.11 %
   * - placed cells (fill cells left out)
     - 92,456
     - 92,531
   * - utilization
     - not read
     - 63.50 % (cells and macros over the core)
   * - ``clk`` skew, sign-off's own figure
     - not read
     - 163 ps
   * - wire length
     - 5.83 m
     - 5.83 m

Own checks on ``6_final``, 23:52 to 00:01:

- ``make scan-sim``: PASS, eight chains of 2,010, 2,010, 2,009, 2,010,
  2,009, 2,010, 2,009 and 80 flip-flops shift exactly (120 s).
- ``make reset-sim``: PASS, 13 control outputs known in all 610 ``clk``
  cycles from reset.
- ``make figures``: FAIL on the ``clk`` skew alone::

     PASS  band density 59.22 % after the clock tree, at most 70 %
     FAIL  clk flip-flop skew 177 ps at the slow corner, at most 150 ps
     PASS  clk SRAM clock advance 0.759 ns at the slow corner, 0.6 to 1.0 ns
     PASS  reg_clk flip-flop skew 42 ps at the slow corner, at most 150 ps
     PASS  ECO cost 3.64 % of instances, under 6 %

- ``make check-bad-inputs``: each check rejected its broken input (banned
  cells, a broken scan link and enable, an open reset pin, a floorplan
  without its band).

Kit-update ECO
--------------

``make eco NUM_CORES=14`` on the main level's ``6_final.odb``, 23:22 to
00:32, beside the main level's sign-off (the ECO script 57 minutes, fill,
report and GDS 13). On the updated kit before any change, the slow corner
missed setup by 0.104 ns on 5 endpoints. The script swapped the 3,368
banned ``sg13g2_a21oi_1``, repaired seven slew or load misses by sizing,
and repaired setup and hold in rounds (one hold buffer). Its last timing on
its own extraction met setup and hold at the slow, typical and fast
corners::

   start instances 92541 (fill cells left out)
   added 16 removed 0 resized 3379 = 3.67 % of the start (at most 10 %)
   moved 2253 = 2.43 % of the start (2253 of them resized, 0 kept their master)
   nets routed again 10627 (summed over the rounds)
   banned instances left 0, macros moved 0, ports changed 0
   banned cells: PASS: none of 480777 instances in .../eco/6_final.odb uses one of 4 banned cells

``signoff run signoff/huallaga_reg_eco.toml -j 14 --record``, 00:32 to
01:01::

   PASS  slack        39 of 39 items passed, 412 s
   PASS  frozen       7 of 7 items passed, 614 s
   PASS  clocks       16 of 16 items passed, 663 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  lvs          12 of 12 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1699 s
   SIGNOFF OPEN huallaga_reg_eco (not signed off): 29 passed; open: size; not applicable: rebuilt, levels, faults, record

The two runs wrote both levels' rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Main level
     - ECO level
   * - setup slack, worst corner and mode
     - +0.1195 ns
     - +0.0219 ns (slow corner)
   * - hold slack
     - +0.0506 ns
     - +0.0503 ns (fast corner)
   * - power over the bench's workload
     - 138.47 mW
     - 140.91 mW (clock network 44.27 mW)
   * - static IR drop
     - 0.11 %
     - 0.11 %
   * - placed cells (fill cells left out)
     - 92,531
     - 92,547
   * - changed and moved instances (``eco_changed_pct``, ``eco_moved_pct``)
     -
     - 3.65 % and 2.43 %
   * - ``clk`` skew, sign-off's own figure
     - 163 ps
     - 170 ps

Own checks of the ECO level, 01:01 to 01:07: ``make scan-sim VARIANT=eco``
passes (the same eight chains, 158 s), ``make reset-sim VARIANT=eco``
passes, and ``make figures VARIANT=eco`` fails on the ``clk`` skew alone::

   PASS  band density 59.95 % after the clock tree, at most 70 %
   FAIL  clk flip-flop skew 182 ps at the slow corner, at most 150 ps
   PASS  clk SRAM clock advance 0.756 ns at the slow corner, 0.6 to 1.0 ns
   PASS  reg_clk flip-flop skew 42 ps at the slow corner, at most 150 ps
   PASS  ECO cost 0.00 % of instances, under 6 %

The ``clk`` skew
----------------

``make clock-breakdown`` with the sign-off run's extracted parasitics of the
slow and fast corners (midpoint of early and late arrival): 14,067
flip-flops, mean 2.587 ns, spread 0.163 ns at the slow corner (0.120 ns at
the fast corner); the 1st to 99th percentile spans 0.108 ns. ``make
figures`` reads 177 ps on the flow's own extraction. The spread comes from
a few taps, not from the trunk or the regions:

- Of the 373 flip-flops within 40 ps of the latest, 120 hang on the tap
  ``hreg_clock_tap_band_0_3_gate_0``, which drives the clock gate of the
  SAD array's accumulator and its eight clones. Below that tap the clones
  are one to three buffer levels deep, and one clone has a delay buffer
  ahead of its gate; their leaves reach 2.67 ns.
- Of the 936 within 40 ps of the earliest, 172 hang on
  ``hreg_clock_tap_band_3_1_gate_0`` and 101 on
  ``hreg_clock_tap_band_7_0_flop``.

The trim by cell size balances each tap's mean against its neighbours, not
the depth inside a gated subtree, so such a subtree keeps its own spread.
On the layout of 92ed687 (the same tree stage), the accumulator gate's
subtree also held 94 of the 177 flip-flops later than 2.64 ns, and the
early tail was led by the leaves of ``hreg_clock_tap_band_7_0_flop``. No
change was made to the tree in this layout.

Hand-off views of the main level
--------------------------------

``make handoff LEVEL=huallaga_reg``, 00:19 to 00:26, with the sign-off
run's parasitics. The layout check (301 LEF pins, die and GDS box) and the
flat-against-model check at the typical corner (277 ports, largest
difference 2.3 ps, tolerance 5 ps) passed, and the layout check rejected
its broken input, a LEF without ``cam_valid``. ``make model-arcs`` then stopped: the models of ``align_data[33]``
and ``align_data[34]``, whose drivers are stronger, carry an output-load
index of 0.001 to 0.6 pF that has no point at 23.4 fF. The script now reads
such a table by linear interpolation between the two points around the
load, names the tables so read, and refuses a load outside the index; its
broken input is now a load of 1 pF. With that it printed:

.. list-table:: Worst arcs of the main level's models, layout of 96ef468 (ns, outputs at 23.4 fF)
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min to max
     - 1.708 to 2.577
     - 1.103 to 1.666
     - 0.768 to 1.159
   * - ``cam_*`` setup / hold
     - 0.291 / 1.985
     - 0.162 / 1.250
     - 0.063 / 0.867
   * - ``ref_*`` setup / hold
     - -0.025 / 1.880
     - -0.039 / 1.222
     - -0.072 / 0.865
   * - ``reg_*`` setup / hold (``reg_clk``)
     - -0.166 / 0.405
     - -0.126 / 0.268
     - -0.106 / 0.191
   * - ``align_*``, ``segment_*`` clock-to-output
     - 3.662
     - 2.297
     - 1.539
   * - ``ref_ready`` clock-to-output
     - 4.792
     - 3.011
     - 2.007
   * - ``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)
     - 1.368
     - 0.860
     - 0.582

Pictures: ``runs/2026-12-27-main-96ef468-routed.png`` (``make
layout-image``) and ``runs/2026-12-27-main-96ef468-clock-tree.png`` (``make
clock-picture``).

After the change (399f047), ``make model-arcs LEVEL=huallaga_reg`` passed,
and rejected the load of 1 pF. The views themselves were not written again.

Hand-off views of the ECO level
-------------------------------

``make handoff LEVEL=huallaga_reg_eco`` at 399f047, 01:07 to 01:14, with
the ECO sign-off run's parasitics, passed as a whole: the layout check (301
LEF pins, die and GDS box), the flat-against-model check at the typical
corner (277 ports, largest difference 2.3 ps), the rejected LEF without
``cam_valid``, and ``make model-arcs`` with the rejected load of 1 pF. The
same two ports were read between index points.

.. list-table:: Worst arcs of the ECO level's models, layout of 96ef468 (ns, outputs at 23.4 fF)
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min to max
     - 1.729 to 2.606
     - 1.118 to 1.685
     - 0.777 to 1.168
   * - ``cam_*`` setup / hold
     - 0.428 / 2.006
     - 0.245 / 1.260
     - 0.116 / 0.875
   * - ``ref_*`` setup / hold
     - 0.026 / 1.896
     - -0.010 / 1.231
     - -0.049 / 0.871
   * - ``reg_*`` setup / hold (``reg_clk``)
     - -0.168 / 0.409
     - -0.127 / 0.271
     - -0.107 / 0.193
   * - ``align_*``, ``segment_*`` clock-to-output
     - 3.740
     - 2.344
     - 1.567
   * - ``ref_ready`` clock-to-output
     - 4.879
     - 3.059
     - 2.038
   * - ``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)
     - 1.380
     - 0.867
     - 0.586

``doc/integration.rst`` still gives release 1.0's views, since this layout
is not a release.

The kit's extra DRC rules on the main level's GDS
-------------------------------------------------

``signoff run --only drc -j 12`` from 01:09, with a working copy of the
main level's configuration that sets ``[decks] extra_rules = true`` (not
committed), into its own output folder. At 02:53 the run had not ended, and
it was stopped there, so it gave no verdict. Its parts that had ended:

- the kit's main rules (front end, back end, wells), as in the sign-off run;
- the extra rules LU.a, LU.d and LU.d1, and the metal rules M1.c to M5.d
  with their .c1 variants: ``Number of DRC errors for maximum rule set: 0``
  in each part's log.

Not finished, so not checked: LU.c and LU.c1, and the part with the other
181 extra rules (NW, pSD, CntB, Seal and the rest). The ECO level's GDS was
not run with the extra rules.
