First full pass to GDS
======================

This pass took the block from the placement of the committed RTL (ee381d1,
W = 7) through the clock tree, global and detailed routing, fill, the final
report and GDS, and then ran the whole sign-off once. The flow settings are
those of commit aa3bd79 (unchanged through 88c2ee8). We ran the stages one by
one on eight to ten threads, starting from a placement made while
``constraints/test.sdc`` was still being edited, so the placement is not
exactly the one that a clean checkout gives. A ``make signoff`` from a clean
checkout of 88c2ee8 was run beside it (see the end of this record).

Die and floorplan
-----------------

The die is 2,328.00 x 1,799.28 um (4.189 mm2, aspect 1.29), the core
2,307.84 x 1,776.60 um. The synthesized netlist has 58,701 cells without
ABC's buffers and 14,030 flip-flops, all scan.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - global placement to detailed placement with setup repair
     - 11 min
     - 81,741 cells, utilization 57.94%, band density 51.96%, WNS -0.028 ns (func), +23.931 ns (shift)
   * - clock tree and repair
     - 4 min 39 s
     - setup -0.071 ns, hold +0.049 ns (flow mode), 2,847 hold buffers
   * - global route and repair
     - 35 min 42 s
     - overflow 0, setup -0.50 ns, TNS -2.27 ns (flow mode), 260 antenna diodes
   * - detailed route
     - 38 min 57 s
     - 0 violations after 11 iterations, 0 after the antenna reroute
   * - final report and GDS
     - 5 min 25 s and 6 min
     - 6_final.odb, .v, .spef, .gds

::

   [INFO DRT-0199]   Number of violations = 32533.
   [INFO DRT-0199]   Number of violations = 9260.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 36 antenna violations.
   ...
   [INFO ANT-0002] Found 0 net violations.

The global route had no overflow with Metal2 at 0.4, Metal3 at 0.5 and
Metal4 and Metal5 at 0.15 (``runs/2026-12-23-clock-tree.rst``). The
repair after the global route took 28 of its 36 minutes, nearly all of it
hold repair on 1,768 endpoints, most of them scan inputs (SCD) between
flip-flops of different clock-gate subtrees.

Sign-off
--------

The whole run (``signoff run signoff/huallaga_reg.toml -D variant=p2
--record``) read the final database, its GDS and the synthesized netlist.
Every check ran. These passed, some with only a stale pending row against
them, which this commit removes: lock, design, bench, size, coverage,
mutants, structure, crossings, equiv, gatesim, placement, macros, grid,
routing, antenna, parasitics, corners, power, ir, lvs, sdc, constrained and
exceptions. Static IR drop with the 732 feed points at the chip's strap
crossings was 0.15% on VDD and 0.13% on VSS, and power over the bench's
workload run 148.14 mW. LVS treats the SRAMs as the kit's black boxes. The
run took 115 minutes, the DRC check alone 114, and wrote its main figures to
``runs/signoff.csv`` (``--record``).

These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -3.548 ns (func, slow, 117 endpoints), recovery -0.312 ns, hold
       -0.604 ns (slow) and -0.524 ns (fast)
     - long nets left on ``sg13g2_buf_1`` and ``sg13g2_a21o_1`` drivers of
       300 to 390 fF
   * - electrical
     - 392 pins over the slew limit at the slow corner (worst 5.83 ns), 106
       over 300 fF, 4 clock buffers with 16 loads
     - the same nets; the flow repairs slew and load with global-route
       parasitics only
   * - clocks
     - port skew 1.275 ns (38 of 275 port registers), clock slew 669 ps at
       the typical corner (236 pins)
     - leaf buffers left in channel C2 far from their flip-flops; the
       reference fill's registers on a branch 1.3 ns late
   * - drc
     - 522 violations: NW.b1 (322), NBL.d (160), NBL.c (40)
     - standard-cell rows cut only 1.0 um from each SRAM, against 1.8 to
       3.2 um of spacing between the SRAMs' wells and the rows'
   * - rtl
     - 355 of 14,295 registers differ when paired by name
     - synthesis maps ``bank_data`` (8 x 64) as a memory and names its bits
       as two 256-bit words; equiv passes on the whole design

The worst setup path, from the signoff report::

   4  118.6464    0.7527    0.8347    3.7736 ^ u_cam_in.beat_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  12  126.8936    0.4080    0.4618    4.7317 ^ fanout45161/X (sg13g2_buf_2)
   8  389.2576    2.4532    1.8462    6.5779 ^ fanout45160/X (sg13g2_buf_1)
   4  311.3260    1.6108    1.3860    8.3040 v _104920_/X (sg13g2_a21o_1)
                                     -3.5477   slack (VIOLATED)

The project's own checks on the final netlist and database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains (Verilator)
     - PASS: 1,993 x 6, 1,992 and 80 flip-flops shift exactly (83 s)
   * - four-state reset (Icarus)
     - PASS: 13 control outputs known in all 610 cycles (23 s)
   * - figures
     - FAIL: ``clk`` skew 1,477 ps at the slow corner against 150; SRAM
       advance 0.711 ns (pass), band density 61.14% (pass), ECO cost 3.43%
       with 3,303 ``a21oi_1`` and no delay gate (pass)
   * - bad inputs
     - each of the three checks rejected its broken input

SRAM paths
----------

We read the SRAM paths with OpenSTA in mode ``func``, placement parasitics
before the tree and the flow's own SPEF after routing, both corners loaded
in one session (sign-off loads one at a time).

.. list-table::
   :header-rows: 1

   * - Path (worst)
     - Placed, ideal clocks
     - Routed, SRAM clock 0.7 to 0.8 ns early
   * - read, SRAM to its output register, slow
     - +0.798 ns (field store)
     - +1.032 ns (field store)
   * - SRAM input hold, slow
     - -0.437 ns (bank 4 address)
     - +0.321 ns (bank 7 address)
   * - SRAM input hold, fast
     - -0.199 ns (bank 4 address)
     - -0.059 ns (bank 0 address)
   * - SRAM input setup, slow
     - +4.249 ns (bank 7 write data)
     - +1.520 ns (bank 7 write data)

The advance turns the slow corner's address hold from a miss into a margin,
as planned, but leaves the fast corner's bank addresses 59 ps short, where
the advance is only 0.30 ns.

Routed repair, tried and dropped
--------------------------------

A stage that repairs the routed database with its own extracted parasitics
found 221 slew and 73 load misses (OpenRCX, flow mode) and fixed them with
108 buffers and 66 resized cells, and added 1,037 hold buffers. Rerouting
the touched nets failed three ways in a new session: the incremental
global route stopped with ``GRT-0232``, the detailed router then could not
read back 55 nets whose wires end on off-grid port and SRAM pins
(``DRT-1010``), and with those nets ripped up too it started from 700,720
violations. We stopped it. The stage is not in the flow, and the slack and
electrical rows stay open.

Clean checkout
--------------

``make signoff`` from a clean checkout of 88c2ee8 on six threads ran the
flow from synthesis to GDS in 2 hours 53 minutes (detailed routing took 1
hour 44 minutes, and 29 iterations to clear its last two violations) and
then started the
whole run. At this record's commit that run had not ended, so it has no
verdict yet. Its finished checks matched the first pass's pattern, with
other figures, since its placement differs:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Clean checkout (88c2ee8)
   * - setup WNS, func, slow
     - -3.548 ns (117 endpoints)
     - -2.391 ns (190 endpoints)
   * - recovery WNS, slow
     - -0.312 ns
     - -0.824 ns
   * - hold WNS, worst corner
     - -0.604 ns
     - -0.272 ns (fast, 166 endpoints)
   * - slew misses, slow
     - 392 pins
     - 513 pins
   * - port skew, slow
     - 1.275 ns (fails)
     - within 0.5 ns (passes)
   * - clock slew, typical
     - 669 ps
     - 536 ps

Not checked
-----------

- The stage-by-stage pass was not repeated. The clean-checkout run, on
  another placement, shows how far its figures move.
- The clock tree's skew target (150 ps) is far off and was not worked on
  after the second tree.
