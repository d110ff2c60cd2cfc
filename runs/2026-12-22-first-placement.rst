First placement of the full RTL
===============================

The RTL at W = 7 (commit 903ac3e) ran through synthesis, floorplan, grid,
scan and placement on the designed floorplan, with eight threads. Timing is
at the slow corner (1.08 V, 125 C) in the functional mode, with placement
parasitics, ideal clocks, 5% derates and 220 ps of setup uncertainty. The
scan flip-flops and the 64 clock gates are in.

Netlist and floorplan
---------------------

Synthesis with ``ABC_AREA = 1`` gave 127,645 cells, of which 65,231 are
buffers and 14 delay cells that ABC added. The floorplan removes them
(``RSZ-0026 Removed 65245 buffers``), which leaves 62,400 cells with the ten
SRAMs. There are 13,609 flip-flops (13,529 on ``clk``, 80 on ``reg_clk``),
every one swapped for a scan flip-flop, and 12,551 tie loads, since a
flip-flop without reset ties its reset pin high.

::

   floorplan: 127635 cells (65231 buffers), 13609 flip-flops, 12551 tie loads, 299 ports
   floorplan: placed area 1418449 um2 (logic 1127651, scan 197537, ties 91090, port buffers 2170), macros 892200 um2
   floorplan: core 2317.44 x 1780.38 um, band 912.5 um high

The standard cells take 1.42 mm2 against the 0.92 mm2 estimated before
synthesis, so the core is 4.13 mm2 instead of 3.23 mm2. The macro block keeps
its planned shape, and the extra area goes to the band and the side strips.
Utilization at global placement is 56.35%. The eight chains hold 1,932 or
1,933 ``clk`` flip-flops each (chains 0 to 6) and 80 ``reg_clk`` ones
(chain 7).

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Band density
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global placement
     - 77,250
     - 56.35%
     - 50.57%
     - -136.904
     - -140,720
     - -0.615
   * - after repair_design
     - 86,524
     - 58.21%
     - 52.86%
     - -11.829
     - -3,322
     - -0.615
   * - detailed placement
     - 86,524
     - 58.21%
     - 52.84%
     - -11.511
     - -3,152
     - -0.615

At global placement the nets that ABC had buffered are unbuffered, so that
figure only says that the select nets are large. After ``repair_design`` the
flow has buffered them with chains of ``sg13g2_buf_1`` at the kit's fanout
of eight, and no timing repair has run yet. The worst paths per pair of
units after detailed placement::

   u_dewarp -> u_window_store                   -11.511   128   u_dewarp.dw_col[23] -> u_window_store.dw_pix[125]
   u_sad_array -> u_sad_array                   -5.442    659   u_sad_array.select_offset[3] -> u_sad_array.slice[0][182]
   u_bank_array -> u_bank_array                 -4.328    129   u_bank_array.residue[0] -> u_bank_array.win_row2[21]
   port -> u_cam_in                             -4.099    48    cam_valid -> u_cam_in.beat_data[6]
   u_tracker -> u_tracker                       -3.584    135   u_tracker.step[7] -> u_tracker.apply_multiplicand[0]
   port -> u_ref_fill                           -3.094    38    ref_valid -> u_ref_fill.next_row[15]

Estimate with timing repair
---------------------------

To separate the missing repair from the RTL's own depth, we ran
``repair_timing -setup`` once on the detailed placement, outside the flow,
with footprint matching off and the delay cells barred, then legalized again.
It took nine minutes and added 0.7% of area::

   final |      67 |    1968 |      491 |      0 |   255 |    +0.7% |   -1.013 |      -40.3 |     -133.5 |    366 |
   worst slack max -1.649
   tns max -149.757

What stays is logic depth. Depth counts every cell output from launch to capture,
repair buffers included.

.. list-table::
   :header-rows: 1

   * - Units
     - Worst (ns)
     - Endpoints
     - Depth
     - Worst path
   * - port to ``u_ref_fill``
     - -1.649
     - 27
     - 31
     - ``ref_valid`` to ``ref_ready``, ``next_word``, ``holding``
   * - ``u_regs``
     - -1.059
     - 13
     - 16
     - ``command_address[2]`` to ``transfer_read_data[25]``
   * - ``u_tracker``
     - -0.934
     - 119
     - 36
     - ``step[7]`` to ``apply_multiplicand[0]``
   * - ``u_tracker`` to ``u_bank_array``
     - -0.917
     - 3
     - 22
     - ``pred_v[1]`` to ``pin_enable[1]``
   * - ``u_sad_array``
     - -0.873
     - 81
     - 22
     - ``beat_delay[1][127]`` to ``partial_high[0][70]``
   * - ``u_window_fetch``
     - -0.792
     - 20
     - 28
     - ``row_number[0]`` to ``limit_base[2]``
   * - ``u_dewarp`` to ``u_window_store``
     - -0.781
     - 70
     - 25
     - ``dw_slot[1]`` to ``dw_pix[113]``
   * - ``u_field_store``
     - -0.724
     - 35
     - 22
     - ``read_data_q[45]`` to ``above_word[0]``
   * - port to ``u_cam_in``
     - -0.628
     - 11
     - 13
     - ``cam_sol`` to ``beat_data[28]``
   * - ``u_ref_fill`` to port
     - -0.622
     - 1
     - 5
     - ``ref_ready`` to the port
   * - ``u_core_reset`` to the registers
     - -0.361
     - 16
     - 9
     - reset release through the test bypass, before the clock tree

The inputs ``ref_valid``, ``cam_valid`` and ``cam_sol`` drive logic before
their first register, with 3.3 or 4.0 ns already spent outside. The target is
-0.37 ns, so these paths need work in the RTL: a register at each input,
a pipeline stage in the tracker step and the register read mux, and the
tracker's prediction registered before it reaches the bank enables.

Also seen
---------

- The first repair attempt inside the flow, in mode ``flow``, began with
  14,319 failing endpoints against 1,234 in mode ``func``. The flow mode now
  gives ``scan_en`` and ``test_mode`` five core periods.
- The platform sets ``MATCH_CELL_FOOTPRINT = 1``, which keeps repair from
  upsizing across footprints. The estimate above ran without it.
- Not run: clock tree, hold repair, routing and the fast corner.
