Placement of the committed RTL
==============================

This run took commit 8923bc8 from a clean copy of the repository through
``make place`` on eight threads in 16 minutes. The RTL is at W = 7 with the
tracker, field store, reference fill, window fetch and SAD array changes
that followed the first placement. Timing is at the slow corner (1.08 V,
125 C) in the functional mode, with placement parasitics, ideal clocks, 5%
derates and 220 ps of setup uncertainty, scan flip-flops and clock gates in.

Netlist and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells after synthesis, with ABC's buffers
     - 127,125
   * - buffers and delay cells removed at the floorplan
     - 64,996
   * - cells without them (ten SRAMs included)
     - 62,129
   * - flip-flops, all scan (``clk`` / ``reg_clk``)
     - 13,706 (13,626 / 80)
   * - clock gates (``sg13g2_slgcp_1``)
     - 65
   * - tie cells after the floorplan
     - 14,693
   * - placed cells at global placement
     - 77,106
   * - placed cells after ``repair_design``
     - 86,377

::

   floorplan: placed area 1424142 um2 (logic 1131124, scan 198945, ties 91903, port buffers 2170), macros 892200 um2
   floorplan: core 2318.40 x 1784.16 um, band 916.3 um high

Utilization at global placement is 56.35% ((1,438,817 + 892,200) /
4,136,397 um2). The chains hold 1,946 or 1,947 flip-flops (chains 0 to 6)
and 80 (chain 7). The floorplan check passed all 808 items.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Band density
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global placement
     - 56.35%
     - 50.81%
     - -136.785
     - -124,381
     - -0.644
   * - after ``repair_design``
     - 58.23%
     - 53.08%
     - -13.595
     - -2,272
     - -0.644
   * - detailed placement
     - 58.23%
     - 53.09%
     - -13.224
     - -2,217
     - -0.644
   * - detailed placement, one ``repair_timing`` pass (estimate)
     - 58.65%
     - 53.56%
     - -1.095
     - -71.6
     - -0.644

The hold figure is the SRAM input hold before the clock tree, which the plan
meets by taking the SRAM clocks early. The estimate ran outside the flow as
on the first placement, in six minutes. After it, the worst path of each
pair of units that still fails is:

.. list-table::
   :header-rows: 1

   * - Units
     - Worst (ns)
     - Endpoints
     - Depth
     - Worst path
   * - port to ``u_ref_fill``
     - -1.095
     - 1
     - 20
     - ``ref_valid`` to ``ref_ready``
   * - ``u_dewarp`` to ``u_window_store``
     - -0.894
     - 95
     - 21
     - ``dw_col[16]`` to ``dw_pix[69]``
   * - ``u_core_reset`` to ``u_window_store``
     - -0.852
     - 39
     - 10
     - ``stage2`` to ``dw_pix[115]/RESET_B`` (recovery)
   * - ``u_core_reset`` to ``u_out_stream``
     - -0.819
     - 41
     - 10
     - ``stage2`` to ``segment_data[14]/RESET_B`` (recovery)
   * - ``u_tracker``
     - -0.599
     - 34
     - 33
     - ``step[3]`` to ``gain_multiplicand[1]``
   * - ``u_sad_array``
     - -0.558
     - 9
     - 27
     - ``accumulate_first`` to ``sad[1][51]``
   * - port to ``u_cam_in``
     - -0.461
     - 18
     - 18
     - ``cam_valid`` to ``row_count[13]``
   * - ``u_tracker`` to ``u_bank_array``
     - -0.376
     - 4
     - 18
     - ``pred_v[0]`` to ``pin_enable[1]``
   * - ``u_bank_array``
     - -0.228
     - 6
     - 11
     - ``residue[0]`` to ``win_row1[13]``
   * - ``u_cam_in`` to ``u_bank_array``
     - -0.092
     - 7
     - 16
     - ``beat_valid`` to ``g_bank[1].address[5]``

Depth counts every cell output from launch to capture, repair buffers
included. The reset rows are the release of the core reset: one
synchronizer output goes through the test bypass and a buffer tree ten
cells deep to every ``clk`` register with a reset, within one period. A reset register per unit behind the
synchronizer would cut that tree.

Registers at the SRAM pins
--------------------------

Every bank's read-data registers lie within 98 um of its pin edge, so in
its channel. The registers that drive the banks of channel C2 (64 each) lie
up to 558 um away, since the fill data is shared by all eight banks.

::

   u_bank_array.g_bank[2].u_bank.u_sram       139 registers,   64 beyond 110 um, farthest 446.0 um, read data farthest 98.3 um
   u_bank_array.g_bank[6].u_bank.u_sram       139 registers,   64 beyond 110 um, farthest 557.8 um, read data farthest 74.0 um
   u_field_store.u_sram.u_sram                 84 registers,   56 beyond 110 um, farthest 302.4 um, read data farthest 71.8 um

Repeat
------

``make ci-flow`` from a clean copy of commit 80b6bfb (same RTL, grid as
here) passed in 17:57: placement, the flow checks in three modes, the
floorplan check and its test, and the early sign-off run (``sdc``,
``constrained``, ``exceptions``). It gave the same figures to the last
digit: 77,106 cells and 56.35% at global placement, -13.224 ns and
-2,216.636 ns after detailed placement.

Not run
-------

Clock tree, timing and hold repair in the flow, global routing and the fast
corner.
