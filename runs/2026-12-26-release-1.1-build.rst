Release 1.1: the build of both stages to GDS, and the main level's figures
==========================================================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release`` was started at 02:02 on
2026-12-26 in a fresh clone of 8fce3a6 (empty ``build/``, the locked files
beside the checkout, so that ``lock`` compares them). It built the main level
to GDS and reached the main level's sign-off run, where it was stopped on
purpose (below). Neither sign-off run of release 1.1 has run yet.

Checkout and restarts
---------------------

- Synthesis to the clock tree ran at 8fce3a6. Global route then stopped:
  ``invalid command name "clock_sinks"``. Since 42a2404 the clock trim
  called the trunk's walk, which the global-route hook of 8fce3a6 does not
  load. b81c5b1 moves the walk into ``flow/clock_walk.tcl``. The checkout
  was moved to b81c5b1 (changed: the clock scripts of the tree and global
  route stages, records, README). The tree stage of b81c5b1, run again in a
  side clone at the same thread count from the build's placement, wrote the
  same database: ``4_1_cts`` sha1 prefix ``0c1facc36f4da525894c`` in both
  logs. So the build's tree stage stands for b81c5b1 and later.
- Global route ran at b81c5b1 with the second trim (spread 0.158 ns). Run 7
  then showed that trim harmful once routed
  (``2026-12-26-global-route-trim.rst``), so it was taken out (d682a1f). The
  build was stopped in detailed routing, its global-route results moved
  aside, the checkout moved to d682a1f, and the target started again; make
  resumed at global route.
- From there the build is that of d682a1f: global route without the second
  trim, detailed routing, the routed ECO stage, fill and GDS.

Stage times (fourteen threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1:08
   * - floorplan
     - 1:25
   * - global placement (3_3)
     - 39:29
   * - placement repair (3_4)
     - 34:33 (``repair_design`` 1,952 s)
   * - detailed placement and setup repair (3_5)
     - 3:47
   * - clock tree (4_1)
     - 13:26
   * - global route (5_1, at d682a1f)
     - 13:28
   * - detailed route and routed ECO stage (5_2)
     - 1:38:12
   * - fill, report, GDS
     - about 8 minutes

The main level's database
-------------------------

The build's placement and tree are those of runs 1 to 5
(``2026-12-25-clock-tree-trim.rst``: the same repair counts, HPWL and
trim figures), and its global route gives run 5's spread, 0.170 ns. The
routed ECO stage changed 33, then 3, then 3 instances, as in run 5, and met
setup and hold at both corners on the flow's extraction.

Own checks on ``6_final``, run by hand in the build's folder (``make
scan-sim reset-sim figures``):

- scan shift: PASS, eight chains (2,009, six of 2,008, 80 flip-flops);
- four-state reset: PASS, 13 control outputs known in all 610 cycles;
- band density 59.29 % (at most 70 %): PASS;
- ``clk`` flip-flop skew 151 ps at the slow corner (2.486 to 2.638 ns):
  FAIL against 150 ps, by 1 ps; fast corner 144 ps;
- SRAM clock advance 0.762 ns at the slow corner: PASS (0.6 to 1.0 ns);
- ``reg_clk`` skew 27 ps: PASS; ECO expected cost 3.44 %: PASS.

.. figure:: 2026-12-26-release-1.1-clock-tree.png
   :width: 640
   :alt: Routed clock nets of the release 1.1 build

   The build's routed clock nets (``make clock-picture``): 5,768 clock nets,
   5,338 clock buffers, 424 clock gates.

.. figure:: 2026-12-26-release-1.1-routed.png
   :width: 640
   :alt: The release 1.1 build's GDS

   The build's GDS (``make layout-image``).

Why the target was stopped, and the figures recorded
----------------------------------------------------

The ``record`` check compares a run's main figures with
``runs/signoff.csv`` within 2 %, and that file held release 1.0's (power
152.38 mW; the new tree gives 137.99 mW). The command refuses ``--record``
together with ``--release``, so the main level's release run would have
failed on ``record`` alone, as run 5's sign-off run did. The target was
stopped after ``lock`` had passed, and ``signoff run
signoff/huallaga_reg.toml --record --only
placement,routing,power,slack,constrained,exceptions -j 8`` wrote the main
level's figures from this database (all six checks passed):

- setup +0.019639 ns, hold +0.049282 ns;
- power 137.99 mW;
- 75,454 timed endpoints, 2,724 of them under the 11 exceptions;
- cell area 1,712,070 um2, wire 5,820,110 um.

They were committed on a release branch off 98695d3 (e409963), so that the
release's checkout carries no change to the flow after d682a1f; the main
line merges it. The placement trees (d7d5eea) are on the main line only.

Not run yet
-----------

- The sign-off runs of both levels, DRC and LVS included, the ECO level
  (``make eco``), its own checks, and ``make handoff``.
- The ECO level's rows in ``runs/signoff.csv`` still hold release 1.0's
  figures; they must be recorded from the ECO level of this build (with
  ``frozen`` among the checks) before that level's release run reaches
  ``record``.
- ``make signoff`` resumes in the same folder, checked out at e409963:
  every flow stage is up to date there, so it starts at the IR feed points.
