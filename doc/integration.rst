Huallaga-REG chip integration
=============================

Huallaga-REG is hardened once as a flat block of 2,327.52 by 1,799.28 um
(4.19 mm2) in IHP SG13G2 and placed four times on the chip, one instance per
line-scan camera. Each instance takes its camera on the west edge, the
reference fill on the north edge, emits its aligned and segment words on the
east edge and has its register port and test ports on the south edge. Signals
inside the block use Metal1 to Metal5, its supply pins are TopMetal1 stripes,
and TopMetal2 is left to the chip.

These notes give what the chip needs to place, connect, power and time the
block. What the ports do is in the interface specification, and why the
block is built as it is, in the design plan.

Release 1.0 is the design of 11c4623. Its main level's views are built from
the database of ``make signoff`` of ba2115a, whose release run at 4f8d7ea
ended in SIGNOFF PASS, and its ECO level's from ``make eco`` of 4f8d7ea on
that database, whose release run at 11c4623 ended in SIGNOFF PASS
(``runs/2026-12-24-release-runs.rst``). Both levels are DRC and LVS clean and
meet setup and hold at every corner in both modes; the ``clk`` skew and the
SRAM clock advance miss the plan on both, as ``signoff/pending`` lists.
Unless noted otherwise, the figures below are from the earlier clean run of
5765062 and were not measured again on these runs. The outline and the power
grid are the same in all of them; since 5765062, ``scan_en`` is timed as an
input in mode shift and the ``scan_out`` ports have buffers. The pins are
placed next to the cells that they reach, so their places changed with the
design after 5765062. The pin table is from the clean build of 219df69 of
2026-12-25, whose design is that of release 1.0.

Hand-off views
--------------

``make handoff`` writes the views of one level into ``build/handoff/LEVEL``
(``LEVEL=huallaga_reg`` by default, ``LEVEL=huallaga_reg_eco`` for the ECO).
It runs ``scripts/handoff.sh``, which drives ``scripts/handoff.tcl`` with one
OpenROAD session per view and corner, and then checks the views with
``scripts/handoff_check.tcl``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - layout
     - ``huallaga_reg.gds``
     - copy of the level's ``6_final.gds``
   * - abstract
     - ``huallaga_reg.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - netlist
     - ``huallaga_reg.v``
     - copy of ``6_final.v``
   * - parasitics
     - ``spef/huallaga_reg_CORNER.spef``
     - sign-off's own SPEF of each corner, or an extraction made the same way
   * - timing models
     - ``lib/huallaga_reg_CORNER.lib``
     - ``write_timing_model``, one session per corner, mode ``func``
   * - constraints
     - ``sdc/huallaga_reg.func.sdc``, ``sdc/huallaga_reg.shift.sdc``
     - ``write_sdc`` of the block's constraints in each mode, slow corner

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAM views of the fast corner are at -55 C, the
kit's nearest).

We copy sign-off's SPEF files when the level has them, so that the views are
timed on exactly the parasitics that were signed off. Without them the
script extracts the layout with OpenRCX in the same way as sign-off: the
kit's ``IHP_rcx_patterns.rules`` (the updated kit's for the ECO), cut
resistances of 22 ohm (Cont), 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and
2.2 ohm (TopVia2), one extraction written three times with the capacitance
unit scaled to 1.12 (slow), 1 (typical) and 0.88 (fast). On the clean run
that extraction gave files identical to sign-off's apart from the date line.

The abstract bloats every occupied layer, so Metal1 to Metal5 and TopMetal1
are one obstruction over the whole outline, apart from the pins. The block
routes Metal2 to Metal4 densely and uses Metal5 for its grid, and a detailed
abstract would let the chip router into gaps that it can't use safely. The
chip routes over the block on TopMetal2 only, which the requirements give to
the chip anyway.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner. With
several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the chip. The models are written from
the ``func`` constraints with the ports' driving cell and load removed,
because ``write_timing_model`` counts the clock port's driver into every arc
and the 20 fF port load into every output arc. In a trial on the clean run
the load alone made each clock-to-output arc 58 ps slower at the typical
corner, on top of the chip's own load.

Note that ``write_timing_model`` ignores ``set_timing_derate``. The models
are nominal, and the chip applies its own 5% OCV to the instance, on cell
delays and on checks (``set_timing_derate -cell_check``), since the input
checks hold the block's internal data and clock paths.

Arcs are relative to the block's ``clk`` and ``reg_clk`` pins. The block's
clock tree is inside the arcs, which is why hold times at the inputs are
about a nanosecond or more, and some setup times are below zero.

.. list-table:: Worst arcs of the main level's models, release 1.0 (database of ba2115a; ns, outputs at 23.4 fF)
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min to max
     - 1.679 to 2.917
     - 1.099 to 1.997
     - 0.782 to 1.446
   * - ``cam_*`` setup / hold
     - 0.505 / 1.959
     - 0.272 / 1.273
     - 0.126 / 0.907
   * - ``ref_*`` setup / hold
     - -0.274 / 1.613
     - -0.321 / 1.141
     - -0.376 / 0.867
   * - ``reg_*`` setup / hold (``reg_clk``)
     - -0.096 / 0.413
     - -0.104 / 0.273
     - -0.089 / 0.192
   * - ``align_*``, ``segment_*`` clock-to-output
     - 3.336
     - 2.154
     - 1.504
   * - ``ref_ready`` clock-to-output
     - 4.881
     - 3.127
     - 2.136
   * - ``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)
     - 1.365
     - 0.863
     - 0.574

.. list-table:: Worst arcs of the ECO level's models, release 1.0 (make eco of 4f8d7ea; ns, outputs at 23.4 fF)
   :header-rows: 1

   * - Arc
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min to max
     - 1.718 to 2.987
     - 1.124 to 2.056
     - 0.799 to 1.497
   * - ``cam_*`` setup / hold
     - 0.493 / 2.012
     - 0.261 / 1.311
     - 0.117 / 0.935
   * - ``ref_*`` setup / hold
     - -0.231 / 1.667
     - -0.304 / 1.182
     - -0.371 / 0.896
   * - ``reg_*`` setup / hold (``reg_clk``)
     - -0.081 / 0.416
     - -0.096 / 0.275
     - -0.085 / 0.193
   * - ``align_*``, ``segment_*`` clock-to-output
     - 3.412
     - 2.205
     - 1.539
   * - ``ref_ready`` clock-to-output
     - 5.013
     - 3.210
     - 2.192
   * - ``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)
     - 1.377
     - 0.869
     - 0.578

``make model-arcs`` (run by ``make handoff``) writes these rows with
``scripts/model_arcs.py`` into ``build/handoff/LEVEL/model_arcs.rst``. A
port whose driver is stronger can get an output-load index without the
23.4 fF point; such a table is read by linear interpolation between the two
points around it, and the script names those ports. On
the ECO level, with 8% heavier wires and the swapped cells, the clock
insertion and the ``clk`` clock-to-output arcs are 2.2 to 3.5% longer (up to
0.132 ns, ``ref_ready`` at the slow corner), the ``reg_clk`` ones 0.5 to
0.9%, and the input setup and hold figures move by at most 0.054 ns. A chip
that takes the ECO level must time it on the ECO level's models.

The constraint files are the block's own, as sign-off reads them, with the
port delays referred to the block register whose clock arrival is nearest the
mean (``-reference_pin``). They serve flat timing of the chip with the block's
netlist and SPEF. A chip timed on the models uses its own constraints.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` runs three sessions on the written views:

- the abstract is read back beside the database. Its 301 pins must be
  exactly the database's ports, and its size the die (2,327.52 by
  1,799.28 um).
- the GDS top cell must be ``huallaga_reg`` and its bounding box the die.
- the typical model is instantiated in a wrapper and timed with the same
  port constraints as the flat block with its typical SPEF, both without
  derates. The worst setup and hold slack of every data port must agree
  within 5 ps.

On the clean run all three passed. The 277 data ports agreed within 1.5 ps
(worst setup slack 0.1070 ns flat and 0.1076 ns on the model, at
``ref_ready``). A copy of the abstract without the ``cam_valid`` pin fails
the first check, and the target requires that it does.

On the main level of ``make signoff`` of ba2115a the three checks passed
again: 301 pins, the die outline, and 277 data ports within 2.1 ps (worst
setup slack 0.0645 ns flat and 0.0648 ns on the model). The same check reads
worst hold slack -1.3226 ns on both. It times the ports against the ideal
``clk`` pin with minimum external delays of zero, while the block's clock
tree puts its input registers about 1.2 to 1.3 ns after that pin at the
typical corner; this is the input hold time of the model's arcs (the table
above), which the chip's own tree and latency must cover. Sign-off's hold,
with the budgets referred to the block's registers, passes. The slow and fast
models are not compared with flat timing.

Pins
----

Every signal pin sits on the outline, on Metal3 on the west and east edges
and on Metal2 on the north and south edges. The pin placer orders the bits of
a bus by the cells that they reach, so a bus is not in bit order along its
edge. The table gives each group's span, measured from the south edge for
west and east pins and from the west edge for north and south pins.

``make pin-table PIN_RUN=NAME`` writes the table with
``scripts/pin_table.tcl`` from a database (``PIN_ODB``), titled with the name
of its run. It writes nothing and fails when a port of a group is missing or
unplaced, or a port is in no group. The table below is its output for
``4_cts.odb`` of the clean build of 219df69 of 2026-12-25, whose pins are
those of its ``3_place.odb``. The release views are built from the database
of ba2115a, and the table was not compared with their abstract.
``scripts/pin_edges.tcl`` prints every pin in order (``PIN_ODB=PATH``,
``PIN_LIST=1``).

The clock tree of the next release moves ``clk`` along the west edge, from
y = 1,704.78 um to y = 835.38 um in the runs of 2026-12-25, halfway between
the lowest and highest flip-flops, where the trunk to them is shortest. The
chip's ``clk`` route must follow. The other pins are placed around it by the
pin placer, and their places are given with that release.

.. Written by make pin-table (scripts/pin_table.tcl) from 4_cts.odb.

.. list-table:: Pins of the clean build of 219df69 of 2026-12-25 (um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span
   * - west
     - Metal3
     - ``cam_data[0..31]``
     - 877.38 to 1,232.28
   * - west
     - Metal3
     - ``cam_sof``, ``cam_sol``, ``cam_valid``, ``rst_n``
     - 1,450.68 to 1,578.78
   * - west
     - Metal3
     - ``clk``
     - 1,704.78
   * - north
     - Metal2
     - ``ref_data[0..63]``, ``ref_sof``, ``ref_sol``, ``ref_valid``, ``ref_ready``
     - 1,074.72 to 1,252.32
   * - east
     - Metal3
     - ``align_data[0..63]``, ``align_valid``, ``align_sol``
     - 1.68 to 952.98
   * - east
     - Metal3
     - ``segment_data[0..31]``, ``segment_valid``
     - 171.78 to 755.58
   * - south
     - Metal2
     - ``reg_addr[0..7]``, ``reg_write``, ``reg_req``, ``reg_rst_n``, ``reg_clk``
     - 6.72 to 85.92
   * - south
     - Metal2
     - ``reg_wdata[0..31]``
     - 1.92 to 220.32
   * - south
     - Metal2
     - ``reg_ack``, ``reg_rdata[0..31]``
     - 90.72 to 292.32
   * - south
     - Metal2
     - ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_en``, ``test_mode``
     - 66.72 to 126.72

The reference pins enter above the spine between the two bank columns, where
the fill data runs down. The register and test pins share the west end of the
south edge, interleaved.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``clk``
     - 7.407 ns (135 MHz)
     - 40 ns (25 MHz)
     - about 14,000 flip-flops, the ten SRAMs, scan chains 0 to 6
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - the register port, scan chain 7

``reg_clk`` is asynchronous to ``clk``. Every path between them passes the
register port's synchronizers or its holding registers and is bounded to the
faster period, with no hold check. The chip must not relate the two clocks
either. Uncertainty is 220 ps for setup and 50 ps for hold in both modes.

The port budgets below are measured from the mean clock arrival at the
block's own registers, not from the clock pin. In the clean run's sign-off
that arrival was 2.874, 1.887 and 1.323 ns for ``clk`` and 0.867, 0.556 and
0.372 ns for ``reg_clk`` (slow, typical, fast). The chip's registers that
talk to the block must therefore be clocked with about the same latency, and
the chip's tree has to allow for the insertion delay that the models give.

Port budgets
------------

Budgets are the external delays that the block was signed off against,
from the block's constraints and its sign-off limits. Minimum delays are zero
for every port, so hold at the block's pins is the chip's own margin. Every
input is taken as driven by ``sg13g2_buf_4`` and every port as loaded with
20 fF, which stands for a mid-size driver and about 200 um of chip wire plus
a register input.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``cam_*``
     - ``clk``
     - 3.3
     -
   * - ``ref_valid``, ``ref_sol``, ``ref_sof``, ``ref_data``, ``ref_ready``
     - ``clk``
     - 4.0
     - 4.0
   * - ``align_*``, ``segment_*``
     - ``clk``
     -
     - 3.0
   * - ``reg_*``
     - ``reg_clk``
     - 10.0
     - 10.0
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - ``clk``
     - 2.222 (30%)
     - 2.222 (30%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 6.0 (30%)
     - 6.0 (30%)

In mode ``shift`` every port has 30% of the 40 ns period (12 ns) each way,
``scan_en`` included, and ``test_mode`` is held at 1. In mode ``func``
``scan_en`` and ``test_mode`` are held at 0. The scan ports keep a budget in
mode ``func`` because a chain's last flip-flop is a functional register.

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is bounded to one period
of its own clock from the pin and has no hold relation.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The chip can drive both from one power-on
reset or separately, as long as each meets its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 6 ``clk`` cycles (44.4 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (80 ns)

The reason for the length of ``rst_n`` (the register handshake that it must
clear) and what each reset does alone are in the design plan (Resets) and the
interface specification (Resets). In ``test_mode`` the synchronizers pass the
pins straight through, so the tester must hold both resets inactive while it
shifts.

Test
----

The block has full scan with eight chains, stitched by the flow after global
placement. No chain mixes clocks.

.. list-table:: Chains of release 1.0, both levels (the scan-shift simulation of each level's final netlist)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - ``scan_in[0..6]`` to ``scan_out[0..6]``
     - ``clk``
     - 2,009 in chain 0 and 2,008 in each of the other six
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``reg_clk``
     - 80

Shifting takes ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz,
so a full load of the longest chain takes 2,009 cycles (80.4 us). Capture is
with ``scan_en`` at 0 and ``test_mode`` still at 1, which enables every clock
gate. In functional operation both must be tied or driven to 0.

The BIST inputs of the ten SRAMs are tied off inside the block (clocks,
enables, address and data low, ``A_DLY`` and ``B_DLY`` high), so the block
has no BIST port and the SRAMs are not testable from the chip through BIST.

Power
-----

The block's grid has Metal1 rails under the rows, horizontal Metal5 stripes
(2 um wide, a pair every 30.24 um) and vertical TopMetal1 stripes over the whole core,
SRAMs included. The TopMetal1 stripes are the block's supply pins: 30 for
``VDD`` and 31 for ``VSS``, 4 um wide, one net every 75.6 um with the two nets
37.8 um apart, running from about 11 um to 1,788 um above the lower edge.

The chip joins them with horizontal TopMetal2 straps. Sign-off's IR analysis
assumes straps every 75.6 um, ``VDD`` and ``VSS`` in turn, so that each net
crosses each of its own stripes every 151.2 um, with the first ``VDD`` strap
37.8 um and the first ``VSS`` strap 113.4 um above the block's lower edge. The
block is fed only at those crossings (``scripts/feed_points.tcl`` writes them
into ``signoff/huallaga_reg.sources.toml``). If the chip's straps are placed
differently, the IR figure no longer holds and the sources must be rewritten
and the analysis repeated.

.. list-table:: Static IR drop, release runs of 1.0 (mode ``func``, workload activity)
   :header-rows: 1

   * - Net
     - main level: worst drop
     - share of the 3% limit
     - ECO level: worst drop
     - share of the 3% limit
   * - ``VDD``
     - 2.35 mV (0.196%)
     - 6.5%
     - 2.42 mV (0.202%)
     - 6.7%
   * - ``VSS``
     - 1.62 mV (0.135%)
     - 4.5%
     - 1.67 mV (0.140%)
     - 4.7%

Both worst points lie at clock buffers of the tree's fourth level near
(1,568, 918) and (1,610, 915) um. The drops of the block and of the chip add,
so the chip's grid down to the crossings may use the remaining 2.80% of the
supply. The block drew 152.38 mW (main level) and 154.92 mW (ECO level) in
the release runs' power analysis, 58.8 and 59.6 mW of it in the clock
network. The clean run of 5765062 had read 1.78 and 1.67 mV at 148.21 mW;
where the drop grew since was not analysed.

Keep-outs and halos
-------------------

Inside the block the floorplan holds these clearances, which the chip does
not need to repeat but must not break by ECO:

- the core sits 10.08 um inside the west and east edges and 11.34 um inside
  the south and north edges, and no cell is placed in that margin.
- rows stop 4 um short of every SRAM, which keeps the cells' n-well clear of
  the macros' wells and buried layer.
- a hard placement blockage of 6 um runs along every SRAM pin edge, and the
  backs of abutting SRAMs keep 10 um between them.
- the channels between facing banks and the spine carry partial blockages
  of 60% and 50%.

At the chip, the whole outline is an obstruction below TopMetal2 in the
abstract. Chip routing reaches the pins from outside the outline on their
own layers, so each edge needs a routing channel beside it for its nets (37
on the west, 68 on the north, 99 on the east and 95 on the south). TopMetal2
over the block is free for the chip's straps and wide signals.

Four instances
--------------

We place all four instances in one row from west to east, every instance R0.
Each then has its camera on the west, its outputs on the east, and the
reference DMA and register bus of the chip on the north and south sides for
all four alike. The channel between two neighbours carries the left
instance's aligned and segment words and the right instance's camera input,
which meet there and do not cross the blocks. The chip sets the channel
width from that routing alone. The TopMetal2 straps are horizontal and cross
the TopMetal1 stripes wherever an instance stands along the row, so the
spacing does not change the block's supply.

The vertical position is not free. Every instance must stand with its lower
edge on the chip's strap grid as described under Power, which a common row
gives at once. A second row would sit a whole number of 151.2 um strap
periods above or below the first. The straps then run on unbroken across all
four instances, and every instance is fed exactly as in its sign-off.

MX or another orientation would turn the reference and register edges, or
the camera and output edges, the other way and move the strap crossings
against the stripes. Each would need new feed points and a new IR run, and
we do not plan for them.

ECO level
---------

After sign-off the kit update bans the delay gates (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and ``sg13g2_a21oi_1``, and
raises wire capacitance on Metal1 to Metal5 by 8%. The ECO level
``huallaga_reg_eco`` closes the block on that kit by an ECO on the signed-off
database (flow variant ``eco``). It moves no macro or port and keeps the
outline, so the abstract, the pins and the power stripes stay as above.

``make handoff LEVEL=huallaga_reg_eco`` writes the ECO's own views into
``build/handoff/huallaga_reg_eco``: the GDS, netlist and SPEF of the ECO's
final database, and timing models written with the updated kit's
standard-cell views and the ECO's parasitics. The chip must take the views of
one level together and never mix them, because the ECO changes cells and
wiring throughout. The released ECO (``make eco`` of 4f8d7ea) swapped the
3,266 ``a21oi_1`` for ``a21oi_2``, resized 49 further cells, added 67 (hold
buffers, and buffers beside an SRAM output at 61.21 fF and beside an
``o21ai_1`` over the slew limit), 3.70% of the start's instances in all, and
moved no macro or port. Its release run passed every check: setup +0.032 ns
and hold +0.049 ns on the updated kit, IR drop, DRC (without the kit's extra
rules, as at every release of this size), LVS, the slew and load limits and
the frozen check.
