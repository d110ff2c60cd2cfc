Clock tree and global route
===========================

These runs took the placed block through the clock tree and global routing
for the first time. Timing is at the slow corner in the flow's own mode
(functional clocks, ``scan_en`` and ``test_mode`` free) unless a line says
otherwise. Skew and insertion come from ``scripts/figures.py`` in mode
``func``, one corner per session, with placement parasitics.

First tree
----------

The first tree (commit cd94055) used the kit's fanout limit of 8 at the
leaves, 60 um leaf clusters and a buffer every 100 um. The SRAM clock pins
were taken off the net before the tree and hung on two branch buffers
afterwards, one per macro column.

::

   [INFO FLW-0951] Flip-flop mean clock arrival 3.800 ns at the slow corner.
   [INFO RSZ-0046] Found 14602 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 994 hold buffers.
   worst slack min -2.988

Nearly every flip-flop missed hold. The worst paths started at ``test_mode``
and ``scan_en``, whose flow-mode input delays were set against the ideal
clock while the flip-flops saw 2 to 4 ns of insertion. We now set them
against the tree's mean arrival, as every other port is. The hold repair
had also used 3,658 ``sg13g2_dlygate4sd3_1``, which the kit update bans, so
the ECO's expected cost was 35.3% of instances. The delay gates are now left
out of the flow, and hold repair builds its delay from buffers.

The chains ended on flip-flops without a reset, so seven ``scan_out`` pins
were unknown after reset in the four-state simulation. ``scan_out`` now
leaves through an AND with ``scan_en``, which also matches the RTL, where the
port is tied low.

Second tree
-----------

The second tree (commit aa3bd79 settings on a new placement) balances levels
across the clock gates, clusters the gates within 300 um instead of
1,569 um, and puts a buffer every 200 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - mean insertion, ``clk``, slow corner
     - 3.802 ns
     - 3.252 ns
   * - flip-flop skew, ``clk``, slow corner (target 150 ps)
     - 805 ps
     - 871 ps
   * - flip-flop skew, ``reg_clk``, slow corner
     - 83 ps
     - 64 ps
   * - hold endpoints before repair, flow mode
     - 14,602
     - 1,246
   * - hold buffers
     - 994 (repair stopped)
     - 4,100
   * - worst hold after repair, flow mode
     - -2.988 ns
     - +0.043 ns
   * - worst setup after repair, flow mode
     - +0.014 ns
     - -0.118 ns
   * - banned cells (delay gates, ``a21oi_1``)
     - 3,658 and 3,323
     - 0 and 3,324
   * - ECO's expected cost (target under 6%)
     - 35.33%
     - 3.61%

The skew stays far above the plan's 150 ps. The arrivals by clock gate show
why: the six window-store gates (1,152 flip-flops each) reach their
flip-flops at 3.52 to 3.57 ns on average, the ungated tree (4,110
flip-flops) at 3.26 ns and the tracker's gates at 3.0 to 3.1 ns. Inside one
window-store subtree the arrivals spread by up to 0.54 ns. The tree builder
balances the gated subtrees against the free one only coarsely, and we have
not found a setting that closes the gap. The miss is listed in
``signoff/pending``.

SRAM clock advance
------------------

The second tree's branch buffers took the tap whose arrival matched an
assumed branch delay of 0.25 ns. The real branch delay was 0.8 to 1.0 ns,
mostly the wire from a distant tap, and the advance came out at 1.15 to
1.36 ns. The hook now looks for taps near each branch buffer and moves the
tap until the measured advance is within 50 ps of 0.8 ns. In a trial on the
same placement it converged in three rounds::

   [INFO FLW-0953] SRAM clock branch left, round 2: tap clknet_1_0_2_clk_regs at 2.010 ns, advance off by +0.043 ns.
   [INFO FLW-0953] SRAM clock branch right, round 2: tap clknet_1_1_2_clk_regs at 2.021 ns, advance off by +0.011 ns.

Global route
------------

We routed the first tree's database globally with two Metal2 adjustments,
with Metal3 at 0.5 and Metal4 and Metal5 at 0.15, on the cell-grid tracks
(0.48 um across, 0.42 um up).

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment
     - Overflow
     - Extra iterations
     - Run time
   * - 0.65
     - 1 (over bank 4)
     - 50
     - 2 min 25 s
   * - 0.40
     - 0
     - 21
     - 34 s

The trial route before the clock tree (``runs/2026-12-22-trial-global-route.rst``)
had 3,065 overflow. The tree's buffered clock nets and the setup-repaired
placement removed nearly all of it. We use 0.4 on Metal2. A region
adjustment that kept more of Metal2 in the spine and side strips was tried
first, but ``set_global_routing_region_adjustment`` raised Metal2's derated
resource sevenfold (-700.94% reduction) instead of lowering it, so that run
was stopped and its figures are not used.
