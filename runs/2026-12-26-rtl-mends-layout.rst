Layout of the RTL freeze at 20fb7ec
===================================

The RTL freeze at 20fb7ec mends three defects (README, RTL freeze), so the
main level was laid out again with the flow as it stands. The build ran in a
fresh clone with an empty ``build/``: ``make feed-points NUM_CORES=14``,
started at 20fb7ec on 2026-12-26 at 15:00 UTC.

Global route restarted
----------------------

After the tree stage, the worst setup path on the placement estimate ran
from ``ref_valid`` to ``u_ref_fill.ref_ready`` at -0.705 ns, and global
route's repair left it at -0.576 ns on 6 endpoints. Release 1.1's build had
met setup on the same path after its routed ECO stage, but at -0.004 ns
after placement, not -0.7. The path, traced on ``5_1_grt.odb``:

.. code-block:: text

   _184093_   (624, 1232)   port side, near the flip-flop
   wire53604  (624, 1205)
   _184095_   (623,  480)   in the band
   _184112_   (617,  480)   in the band
   wire52820  (610,  812)
   _184117_   (601, 1239)   back beside the flip-flop
   u_ref_fill.ref_ready     (612, 1254)

``_184095_`` and ``_184112_`` join the port's signal with the stripe-limit
compare of the fill, whose inputs come from the band, and placement had put
them in the band. The port path therefore ran about 1,500 um down and back
for 30 um of distance. The routed ECO stage sizes cells only, so it could
not have repaired this.

From 92ed687, global route starts with ``flow/route_detours.tcl``. It finds,
on the failing paths at the slow corner, runs of up to six combinational
cells (each driving at most three loads) whose wire exceeds the distance
between the run's ends by over 400 um and three times over. It moves them
onto the straight line between those ends, legalizes them with every other
cell locked, and times again, for up to three rounds. Then repair_design and
repair_timing buffer and size the nets that the moves made longer. The
detailed router was stopped 12 minutes in, and the build resumed at global
route at 92ed687.

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - 20fb7ec
     - 92ed687
   * - worst setup before the stage (placement estimate)
     - -0.705 ns
     - -0.705 ns
   * - moves
     - none
     - two rounds, 7 and 4 cells (``ref_ready`` twice, one camera input path)
   * - worst setup after the moves and repair (placement estimate)
     - no such step
     - -0.006 ns
   * - worst setup after the stage's repair (global-route estimate)
     - -0.576 ns, 6 endpoints
     - +0.051 ns, none
   * - ``clk`` arrival spread after the stage
     - 0.165 ns
     - 0.169 ns

Stage times
-----------

Fourteen threads. Global placement's timing-driven repairs still take most
of placement, and the placement trees (``flow/place_trees.tcl``) make their
first build to GDS here: the placement repair took 261 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1:22
   * - floorplan
     - 1:35
   * - global placement (3_1 to 3_3)
     - 45:50
   * - placement repair (3_4)
     - 8:15
   * - detailed placement and setup repair (3_5)
     - 5:06
   * - clock tree (4_1)
     - 17:02
   * - global route (5_1, at 92ed687)
     - 15:05
   * - detailed route, antenna repair and routed ECO stage (5_2)
     - 1:52:55 (``detailed_route`` 1,896 s)
   * - fill, report, GDS
     - 7:50

The routed ECO stage found every path met at both corners on the sign-off
extraction before its first round, and after each round.

Main level sign-off
-------------------

``signoff run signoff/huallaga_reg.toml -j 14 --record`` on the layout of
92ed687, from 19:12 to 19:39, beside the kit-update ECO build::

   PASS  slack        39 of 39 items passed, 344 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  lvs          12 of 12 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 1596 s
   SIGNOFF OPEN huallaga_reg (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The DRC left out the kit's extra rules (``[decks] extra_rules = false``),
as a release run does. The run wrote the main level's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's build (d682a1f)
     - Layout of 92ed687
   * - setup slack, worst corner and mode
     - +0.0196 ns
     - +0.2022 ns
   * - hold slack
     - +0.0493 ns
     - +0.0501 ns
   * - power over the bench's workload
     - 137.99 mW
     - 138.45 mW (clock network 43.71 mW)
   * - static IR drop
     - not read
     - 0.11 %
   * - placed cells (fill cells left out)
     - not read
     - 92,456
   * - ``clk`` flip-flop skew, slow corner (``make figures``)
     - 151 ps
     - 180 ps
   * - SRAM clock advance, slow corner
     - 0.762 ns
     - 0.752 ns
   * - utilization at global placement
     - not read
     - 56.47 %
   * - band density after the tree
     - 59.29 %
     - 59.26 %
   * - ``reg_clk`` skew
     - 27 ps
     - 42 ps

The own checks on ``6_final``: scan shift passes through all eight chains
(136 s), and the four-state reset simulation passes. ``make figures`` fails
on the ``clk`` skew (180 ps against 150). Its kit-update cost line reads
5.40 %, since it prices the layout's 203 delay gates at 1,624 changes.

The kit-update ECO stopped
--------------------------

``make eco NUM_CORES=14`` stopped at its first banned cell::

   [ERROR FLW-0960] No replacement for sg13g2_dlygate4sd3_1 on hold62132.

The layout holds 203 ``sg13g2_dlygate4sd3_1``. The flow keeps the delay
gates out through DONT_USE_CELLS, since the kit update bans them, but global
route applies that list only after its PRE_GLOBAL_ROUTE_TCL. So the hold
repair of ``flow/route_detours.tcl`` took them. The banned-cell check
(``make check-bad-inputs``) reports the same 203 beside the 3,369
``sg13g2_a21oi_1`` that the ECO replaces. The main level's sign-off does
not judge banned cells, so it passed.

96ef468 sets the dont-use cells in the hook before its repair. The main
level must be built again from global route at that commit, signed off,
and the kit-update ECO made on it. Global route of 96ef468 was run from
this build's tree stage (the same inputs) at 19:42. It moved the same 11
cells, and its database holds no delay gate. Its repair left the worst setup
at +0.016 ns (one endpoint inside the 0.05 ns margin), with a ``clk``
arrival spread of 0.159 ns. Detailed routing of it was still running when
this record was written.

Not run
-------

- The ECO level's build and sign-off, on any layout of the new RTL.
- The hand-off views of the layout of 92ed687.
- The kit's extra DRC rules on its GDS.
