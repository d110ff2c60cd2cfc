Development netlist through placement
=====================================

Before the RTL body was in, we ran the flow on a netlist of our own under
``build/flow/dev`` (not kept in the repository): the real top ports, the ten
SRAMs through the committed wrappers, a register window store, clock gates,
synchronizers and some arithmetic around them. It synthesized to 128,549
cells, of which 67,317 were ABC buffers and 61,232 logic, with 9,210
flip-flops. The runs settled four things in the flow.

Power grid
----------

The first grid connected the Metal1 rails to the Metal5 stripes and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (2169.6000, 812.9200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run horizontally, so they never cross. The rails now
join the TopMetal1 stripes, and Metal5 joins TopMetal1 and, in the SRAM
grid, the Metal4 supply pins. All 1,912 SRAM supply pin shapes then carried
a via, and ``check_power_grid`` found both nets in one piece.

Utilization at global placement
-------------------------------

Timing-driven placement kept its resizing by default::

   [INFO GPL-1013] Total timing-driven delta area: 185370.23 (+15.28%)
   Design area 2211017 um^2 62% utilization.

The core is sized for 56% on the scan netlist before repair, so the flow now
sets ``GPL_KEEP_OVERFLOW = 0`` and the resizing stays virtual. The next run
read 56% (56.40% in the placement report).

Partial blockages and the legalizer
-----------------------------------

Detailed placement failed after eight minutes::

   [INFO DPL-0034] Detailed placement failed on the following 2811 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the first 1,001 cells named, 450 sat in the spine and 488 in the channels,
all under the partial blockages. The legalizer treats those as hard. With
them removed after global placement (``flow/release_blockages.tcl``) the same
database legalized in two seconds with no violation.

Supplies of new buffers
-----------------------

``scripts/flow_checks.tcl`` found 15,250 supply pins off the supply nets: the
port and repair buffers added after the grid. ``global_connect`` now runs
after detailed placement, and the check passes in the modes ``flow``,
``func`` and ``shift``.

Figures
-------

Slow corner, functional mode, placement parasitics. The slack belongs to the
development logic, which is not pipelined, and only shows that the reports
work.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Band density
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - global placement
     - 71,759
     - 56.40%
     - 49.81%
     - -177.66
     - -0.65
   * - after repair_design
     - 79,110
     - 58.05%
     - 52.19%
     - -64.89
     - -0.65
   * - detailed placement
     - 79,110
     - 58.05%
     - 52.18%
     - -63.54
     - -0.67

The floorplan check passed (804 checks). Its test target, with bank 4 set to
R180 in a copy of the settings, failed as it should with three findings. The
flow checks failed on a copy of the constraints without the output delays of
the stream ports (96 unconstrained endpoints), flagged a name that matched
nothing (``STA-0366``), and failed a copy of the placement with bank 4 turned
to R180 (orientation, outline, ``check_placement`` and 196 supply pin shapes
without a via). The early sign-off run passed ``sdc``,
``constrained`` and ``exceptions`` once each reset exception had its own
comment and the scan ports had a functional-mode budget.
