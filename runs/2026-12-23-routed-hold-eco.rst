Routed ECO stage: hold and electrical repair after detailed routing
====================================================================

The clean routed run of 5765062 signed off with hold misses on the SRAM
inputs at every corner (-0.316 ns slow, -0.292 ns typical, -0.252 ns fast,
worst on the field store's write data), setup -0.889 ns in the SAD array,
9 slew and 2 load misses at the slow corner, and the eight ``scan_out``
ports without a port buffer. The repair at global route does not see these
hold misses, because its parasitics are not the extraction's. We added a
stage that repairs the routed database on sign-off's own extraction and
routes the changes incrementally. It is ``flow/route_eco.tcl``, sourced as
``POST_DETAIL_ROUTE_TCL``, so it runs in the route step's session after
detailed routing and antenna repair, and the flow writes ``5_2_route.odb``
from its result. Fill, final report and GDS then follow unchanged.

The stage was developed on a copy of the clean run's ``5_2_route.odb`` in
a new session that loads the database as the route step does, on six
threads.

Stage
-----

- Extraction as sign-off does it (OpenRCX, the kit's pattern rules, cut
  resistances set first), in a child session on a written copy of the
  database. The one SPEF is read into each corner with sign-off's
  capacitance scale (``*C_UNIT`` 1.12 pF slow, 0.88 pF fast).
- Port buffers on ``scan_out`` and on the ``scan_en`` load that has none.
- ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
  (margin 0.05 ns, buffers only, the delay gates being in
  ``DONT_USE_CELLS``), all on the extraction.
- Unchanged cells locked around ``detailed_placement``. Every net whose
  pins changed or whose cells moved or were resized loses its wires.
- ``global_route -end_incremental``, ``detailed_route``, up to three
  rounds of ``repair_antennas`` and ``detailed_route``, fill where the
  input had fill, ``global_connect``, and the extraction and report again.

Causes and fixes
----------------

**DRT-1010.** The stage's first run stopped in the detailed router's
first iteration:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1919.33, 926.23) end=(1919.52, 925.26), layer Metal2 on net net1339
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2327.04, 14.28) end=(2326.56, 14.7), layer Metal3 on net align_data[41]

The tracks are not the cause. A reloaded database holds the flow's own
grid (0.48 um across and 0.42 um up on Metal1 to Metal5), and
``detailed_route`` on the untouched ``5_2_route.odb`` in a new session
ran clean to 0 violations. The cause is the extraction. OpenRCX reorders
the wires of every net that it extracts. On ``net1339`` the router had
left three paths, the Metal2 stub at x = 1919.33 (the SRAM pin, off the
grid), a jog to the track at 1919.52 and the track itself. After
``extract_parasitics`` the same net is one path through those points,
which the router reads back with a diagonal segment. The port pins at the
east edge (x = 2327.04) are off the grid in the same way. The stage
therefore extracts in a session of its own on a copy of the database, and
the routed wires in the flow's session are never touched by OpenRCX.

**GRT-0232.** We could not make it appear. ``global_route
-start_incremental`` and ``-end_incremental`` ran without it in a new
session with and without the flow's layer settings, after an in-session
extraction, with a buffer added and its net unrouted, and in every run of
the stage. The stage starts incremental mode before its first edit and
sources the flow's global-route settings first, so that the router's
record of changed nets and its layer adjustments match those of the
global-route step. Its first cause is not known.

**Capacitance scale.** The stage's first extraction gave -0.441 ns of
setup where sign-off reported -0.889 ns. Sign-off's SPEF files differ from
a plain extraction only in the ``*C_UNIT`` line, so the stage scales in the
same way. The stage's before-figures then equal sign-off's (table below).

**New nets without parasitics.** On the extraction alone a net that the
repair makes counts as bare pins. In the second run (eco2) a new fanout
buffer was a ``buf_1`` that drove 330 fF once routed, and setup fell from
-0.889 to -1.151 ns through it:

.. code-block:: text

     9    0.309    1.593    1.228    4.828 v fanout61918/X (sg13g2_buf_1)

A third run (eco4) repaired slew and load on the placement estimate of the
flow's fitted wire model and read the extraction again for the timing
repair. Setup came back to -0.895 ns with 184 hold buffers in place of
928, but that estimate missed the fanout48986 load (490 fF) and left
one fast hold endpoint at -0.005 ns, so the stage keeps the second run's
repair. The new nets' parasitics are the open point.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run
     - eco2 (the stage as left)
     - eco4 (estimate for slew and load)
   * - hold WNS slow / typical / fast (ns)
     - -0.316 / -0.292 / -0.252
     - +0.110 / +0.087 / +0.026
     - met / not run / -0.005
   * - setup WNS slow, func (ns)
     - -0.889 (98 endpoints)
     - -1.151 (31 endpoints)
     - -0.895 (12 endpoints)
   * - slew misses slow / typical / fast
     - 9 / 2 / 6
     - 2 / 4 / 6, SRAM clock pins only
     - 7 data pins and the 6 SRAM clock pins
   * - load misses over 300 fF slow / typical / fast
     - 2 / 1 / 1 (fanout48986 at 496 fF)
     - 3 / 0 / 0 (fanout61922 at 330 fF)
     - 2 (fanout48986 at 490 fF)
   * - ports without a buffer
     - 8 (``scan_out``)
     - 1 (``scan_en``)
     - not run
   * - cells added / resized
     - none
     - 947 + 13 diodes / 64
     - 223 + 15 diodes / 50
   * - hold buffers among them
     - none
     - 928
     - 184
   * - detailed-route violations at the end
     - 0
     - 0
     - 0
   * - stage run time, six threads
     - none
     - 32 min (2 antenna rounds)
     - 42 min (3 antenna rounds)

The clean run's and eco2's figures are sign-off's (``--only
slack,electrical``). The eco4 figures are the stage's own report, which
gave sign-off's figures exactly for the clean run and for eco2.

The stage's own report in the second run:

.. code-block:: text

   ECO before:
   slow   setup worst  -0.889 ns, 98 failing endpoints
   slow   hold  worst  -0.316 ns, 21 failing endpoints
   fast   hold  worst  -0.252 ns, 146 failing endpoints
   ECO after:
   slow   setup worst  -1.151 ns, 31 failing endpoints
   slow   hold  worst   0.000 ns, 0 failing endpoints
   fast   hold  worst   0.000 ns, 0 failing endpoints

Changes after the development runs
----------------------------------

- The ``scan_out`` port buffers and the ``scan_en`` port load moved into
  the scan stitch after global placement (556491f, a6e8e95), so the stage
  no longer adds port buffers.
- Setup is repaired by sizing only (``-skip_buffering``), and the stage
  runs no ``repair_design``, because every net that those steps add has no
  extracted parasitics. That was the cause of eco2's setup loss.
- The stage is the flow's ``POST_DETAIL_ROUTE_TCL`` from the commit of this
  record on.

Trial on the clean run of 2e29186
---------------------------------

The stage was run on a copy of that run's ``5_2_route.odb`` in the same
development session, on five threads (23 minutes, 19:29 to 19:52). The SRAM
pin buffer nets of that database were renamed first, as for the run's own
final steps (``runs/2026-12-23-closure-run.rst``). Its own report:

.. code-block:: text

   ECO before:
   slow   setup worst  -0.228 ns, 2 failing endpoints
   fast   hold  worst  -0.036 ns, 9 failing endpoints
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 40 hold buffers.
   ECO: 288 instances added, resized or moved, 0 nets unrouted
   [INFO DRT-0199]   Number of violations = 0.
   ECO after:
   slow   setup worst   0.000 ns, 0 failing endpoints
   slow   hold  worst   0.000 ns, 0 failing endpoints
   fast   setup worst   0.000 ns, 0 failing endpoints
   fast   hold  worst   0.000 ns, 0 failing endpoints

``signoff run --only slack,electrical,clocks,routing,antenna`` on the
result (``-D database=5_2_route_eco``) passed slack in both modes at every
corner, routing and antenna. Electrical and clocks were unchanged from the
run itself (3 slew pins, one 404.6 fF load, 4 clock pins at 418 ps), since
the stage does not touch them.

The stage counted no net to unroute, although it added 40 buffers and moved
cells, so every net it changed already had no wire when it looked. We have
not found which step dropped them. The detailed router started from 2,020
violations and ended at 0, and sign-off's routing check found every net
connected.

Not checked
-----------

- The stage has not run inside a whole route step of a clean run. The
  development session loads the database as the route step does and sources
  the hook the same way.
- DRC, LVS and the frozen-placement count were not run on the trial's
  database.
- GRT-0232, seen in an earlier attempt, did not appear, and its first cause
  is not known.
