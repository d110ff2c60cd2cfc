Clock tree of release 1.0 by sink group
=======================================

The ``clk`` tree of the release 1.0 design reaches 14,057 flip-flops and 11
SRAM clock pins. Release 1.0 misses two of the plan's clock figures at the
slow corner: the flip-flop skew (577 ps against 150) and the SRAM clock
advance (0.592 ns against 0.6 to 1.0). This record breaks the tree down by
sink group to find where both come from.

The database is the clean build of 219df69 of 2026-12-25: a clean clone at
219df69, whose design is that of release 1.0 (11c4623), built with
``NUM_CORES=14`` from 11:30 to 15:05 UTC. Its ``6_final.odb`` repeats the
release figures: read with the flow's own ``6_final.spef`` at the slow
corner, the flip-flops spread by 577 ps and the advance is 0.592 ns.

- Routed figures are from that ``6_final.odb`` with the parasitics that
  ``signoff run signoff/huallaga_reg.toml --only timing -j 2`` extracted
  from it for each corner (``slow_1p08V_125C.spef`` and
  ``fast_1p32V_m40C.spef``). The command scales the extracted capacitance
  by 1.12 at the slow corner and 0.88 at the fast one, so with these files
  the slow corner reads 615 ps of skew and 0.571 ns of advance. The run's
  own figures agree: a mean ``clk`` arrival of 2.762 ns at the slow corner
  and 1.221 ns at the fast one, and ``clock_skew_ns`` 0.615.
- Figures after the tree are from the build's ``4_cts.odb`` with the
  placement estimate of ``flow/layer_rc.tcl``.
- Timing is in mode func, one corner per session, with the release's
  constraints. An arrival is the midpoint of the early and late rising
  arrival at the pin, as ``scripts/figures.py`` takes it.

The figures come from ``scripts/clock_arrivals.tcl``, ``clock_wires.tcl``,
``clock_breakdown.py``, ``clock_wires.py`` and ``clock_picture.py``, run as
``make clock-breakdown``, ``clock-wires`` and ``clock-picture`` run them,
but from the build's own checkout, so that the release's constraints were
read. ``CLOCK_ODB``, ``CLOCK_PLAN``, ``CLOCK_SPEF_SLOW`` and
``CLOCK_SPEF_FAST`` name the database, its ``floorplan.json`` and the
parasitics of each corner.

How the tree is built
---------------------

The tree builder splits the sinks of ``clk`` in two (``4_1_cts.log``)::

   [INFO CTS-0011]  Clock net "clk" for macros has 420 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4261 sinks.
   ...
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 420
   [INFO CTS-0100]  Leaf buffers 62
   [INFO CTS-0101]  Average sink wire length 3773.20 um
   [INFO CTS-0102]  Path depth 8 - 9
   [INFO CTS-0207]  Dummy loads inserted 21
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 4761
   [INFO CTS-0100]  Leaf buffers 745
   [INFO CTS-0101]  Average sink wire length 2193.77 um
   [INFO CTS-0102]  Path depth 11 - 12
   [INFO CTS-0207]  Dummy loads inserted 500

The 420 sinks of the first tree are the clock gates, 63 gates and the 357
copies that ``flow/cts_prepare.tcl`` of release 1.0 makes, since the
builder counts a gate's clock pin as a macro sink. The 4,261 ungated
flip-flops get a tree of their own below ``clkbuf_regs_0_clk``, and each
gate gets a small tree for its own flip-flops. The SRAM clock pins are off
the net while the tree is built, and ``flow/cts_repair.tcl`` of release 1.0
hangs two column branches on the gates' tree afterwards.

In the final database the ``clk`` tree holds 3,925 ``sg13g2_buf_16``
(161 of them delay buffers), 19 ``sg13g2_buf_8`` (the 11 SRAM pin buffers
and the 8 clock pin buffers of the routed ECO stage) and the 420 gates,
leaving out the dummy loads that the builder adds. A clock pin is 11 to 23
cells from the port. With the ``reg_clk`` tree the two trees hold 3,973
buffers, 3,954 of them ``sg13g2_buf_16``.

Insertion delay by group
------------------------

Ungated flip-flops are grouped by where they stand. The band is split in
thirds across and halves up, and the macro block into its side strips, the
four channels between facing SRAM pin edges (C1 and C2 of the plan, each
split at the spine), the spine,
and the rest of the block (mostly the strip under the field store).
Regions come from the build's ``floorplan.json``. Gated flip-flops are
grouped by their clock gate, with the gate's copies, and summed by unit
below. The SRAM pins are grouped by column branch. The last two columns
give each group's mean less the mean of all flip-flops at the slow corner:
3.308 ns after the tree, 2.762 ns routed.

.. list-table:: Arrivals by group (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow min
     - Slow mean
     - Slow max
     - Fast min
     - Fast mean
     - Fast max
     - Slow mean less flip-flop mean, after the tree
     - The same, routed
   * - band west lower
     - 305
     - 2.496
     - 2.639
     - 2.677
     - 1.098
     - 1.157
     - 1.184
     - -0.143
     - -0.123
   * - band centre lower
     - 454
     - 2.509
     - 2.648
     - 2.739
     - 1.101
     - 1.160
     - 1.205
     - -0.138
     - -0.114
   * - band east lower
     - 442
     - 2.510
     - 2.649
     - 2.736
     - 1.103
     - 1.160
     - 1.205
     - -0.149
     - -0.113
   * - band west upper
     - 922
     - 2.497
     - 2.643
     - 2.706
     - 1.096
     - 1.158
     - 1.200
     - -0.147
     - -0.119
   * - band centre upper
     - 331
     - 2.509
     - 2.662
     - 2.729
     - 1.104
     - 1.171
     - 1.204
     - -0.124
     - -0.100
   * - band east upper
     - 251
     - 2.515
     - 2.691
     - 2.786
     - 1.112
     - 1.183
     - 1.279
     - -0.126
     - -0.071
   * - west strip
     - 391
     - 2.502
     - 2.643
     - 2.672
     - 1.100
     - 1.161
     - 1.179
     - -0.158
     - -0.119
   * - east strip
     - 15
     - 2.778
     - 2.785
     - 2.787
     - 1.273
     - 1.277
     - 1.279
     - +0.074
     - +0.023
   * - spine
     - 279
     - 2.564
     - 2.811
     - 2.922
     - 1.132
     - 1.278
     - 1.366
     - +0.093
     - +0.049
   * - channel C1 left (banks 0 and 4)
     - 171
     - 2.636
     - 2.953
     - 3.094
     - 1.163
     - 1.379
     - 1.494
     - +0.140
     - +0.191
   * - channel C1 right (banks 1 and 5)
     - 161
     - 2.872
     - 2.966
     - 3.111
     - 1.310
     - 1.391
     - 1.492
     - +0.180
     - +0.204
   * - channel C2 left (banks 2 and 6)
     - 234
     - 2.637
     - 2.793
     - 2.989
     - 1.161
     - 1.264
     - 1.386
     - -0.046
     - +0.031
   * - channel C2 right (banks 3 and 7)
     - 177
     - 2.732
     - 2.813
     - 2.880
     - 1.227
     - 1.289
     - 1.336
     - -0.007
     - +0.051
   * - macro block, other
     - 128
     - 2.624
     - 2.663
     - 2.738
     - 1.154
     - 1.173
     - 1.238
     - -0.146
     - -0.099
   * - SRAM pins, ``hreg_sram_clock_left``
     - 5
     - 1.955
     - 2.114
     - 2.223
     - 0.865
     - 0.984
     - 1.063
     - -0.908
     - -0.648
   * - SRAM pins, ``hreg_sram_clock_right``
     - 6
     - 2.060
     - 2.257
     - 2.363
     - 0.942
     - 1.080
     - 1.153
     - -0.963
     - -0.505
   * - gated, ``u_peak_fit``
     - 273
     - 2.627
     - 2.678
     - 2.724
     - 1.159
     - 1.183
     - 1.212
     - -0.031
     - -0.084
   * - gated, ``u_regs``
     - 420
     - 2.652
     - 2.732
     - 2.794
     - 1.165
     - 1.200
     - 1.225
     - -0.002
     - -0.030
   * - gated, ``u_sad_array``
     - 1353
     - 2.604
     - 2.784
     - 3.035
     - 1.149
     - 1.231
     - 1.335
     - +0.055
     - +0.022
   * - gated, ``u_tracker``
     - 838
     - 2.615
     - 2.731
     - 2.845
     - 1.150
     - 1.199
     - 1.244
     - -0.001
     - -0.031
   * - gated, ``u_window_store``
     - 6912
     - 2.514
     - 2.806
     - 3.028
     - 1.158
     - 1.239
     - 1.380
     - +0.048
     - +0.044

The band and the side strips stay within 2.50 to 2.79 ns at the slow
corner. The ungated flip-flops of channel C1 come 0.19 to 0.20 ns after the
mean and reach 3.11 ns, the latest of all. The spine and C2 come 0.03 to
0.05 ns after it. Among the gated units, the SAD array and the window store
reach 3.03 to 3.04 ns. Against the flip-flop mean, routing moved the
flip-flop groups by 0.08 ns or less, but the SRAM pins lost 0.26 ns of
their lead on the left column and 0.46 ns on the right one.

Each gate with its copies, routed, from ``scripts/clock_breakdown.py`` (ns;
the last three columns are the wire from the port, in um, as in the section
after next)::

   clock gate (copies together)                      pins  slow min  mean   max  fast min  mean   max  straight cells routed
   u_peak_fit.u_copy_gate.u_icg                       273  2.627 2.678 2.724   1.159 1.183 1.212       1311    17   4162
   u_regs.g_counter[0].u_gate.u_icg                    16  2.785 2.787 2.788   1.222 1.224 1.225       1693    19   3839
   u_regs.g_counter[1].u_gate.u_icg                    16  2.727 2.728 2.729   1.202 1.203 1.203       1513    19   3756
   u_regs.g_counter[2].u_gate.u_icg                    16  2.782 2.783 2.784   1.221 1.222 1.223       1566    19   3902
   u_regs.g_counter[3].u_gate.u_icg                    16  2.772 2.774 2.776   1.214 1.216 1.217       1413    19   3683
   u_regs.g_counter[4].u_gate.u_icg                    16  2.774 2.775 2.777   1.217 1.218 1.219       1470    19   3715
   u_regs.g_counter[5].u_gate.u_icg                    16  2.725 2.728 2.729   1.198 1.200 1.202       1650    19   3659
   u_regs.g_counter[6].u_gate.u_icg                    16  2.770 2.771 2.772   1.213 1.214 1.215       1565    19   3644
   u_regs.g_parameter[10].u_gate.u_icg                 32  2.711 2.716 2.721   1.183 1.187 1.191       1719    18   3629
   u_regs.g_parameter[11].u_gate.u_icg                 32  2.664 2.669 2.672   1.171 1.175 1.177       1719    18   3731
   u_regs.g_parameter[2].u_gate.u_icg                  16  2.789 2.790 2.792   1.223 1.224 1.225       1777    19   3813
   u_regs.g_parameter[3].u_gate.u_icg                  14  2.761 2.764 2.765   1.211 1.213 1.215       1576    19   3773
   u_regs.g_parameter[4].u_gate.u_icg                  32  2.655 2.663 2.670   1.167 1.173 1.178       1750    18   3707
   u_regs.g_parameter[5].u_gate.u_icg                  32  2.652 2.665 2.675   1.165 1.177 1.187       1734    18   3693
   u_regs.g_parameter[6].u_gate.u_icg                  11  2.719 2.720 2.721   1.196 1.197 1.197       1592    19   3733
   u_regs.g_parameter[7].u_gate.u_icg                  24  2.783 2.789 2.794   1.216 1.218 1.221       1644    19   3613
   u_regs.g_parameter[8].u_gate.u_icg                  14  2.763 2.766 2.769   1.208 1.210 1.212       1562    19   3671
   u_regs.g_parameter[9].u_gate.u_icg                  14  2.728 2.731 2.734   1.198 1.201 1.203       1589    19   3678
   u_regs.u_gate_command.u_icg                         41  2.731 2.733 2.737   1.199 1.203 1.206       1783    18   3848
   u_regs.u_gate_read.u_icg                            32  2.719 2.727 2.733   1.193 1.200 1.206       1889    18   3931
   u_regs.u_gate_run.u_icg                              8  2.752 2.752 2.752   1.204 1.205 1.205       1508    19   3599
   u_regs.u_gate_segment.u_icg                          6  2.765 2.765 2.765   1.211 1.211 1.211       1411    19   3672
   u_sad_array.g_beat_row[0].u_beat_gate.u_icg         32  3.027 3.031 3.035   1.306 1.312 1.317       1353    19   3904
   u_sad_array.g_beat_row[1].u_beat_gate.u_icg         32  2.891 2.894 2.900   1.272 1.274 1.278       1551    20   3866
   u_sad_array.g_beat_row[2].u_beat_gate.u_icg         32  2.904 2.915 2.926   1.268 1.277 1.282        814    18   4210
   u_sad_array.g_quad[0].u_quad_gate.u_icg             96  2.615 2.743 3.024   1.155 1.217 1.335       1443    17   4592
   u_sad_array.g_quad[10].u_quad_gate.u_icg            24  2.664 2.778 3.007   1.196 1.232 1.333       1356    18   4578
   u_sad_array.g_quad[1].u_quad_gate.u_icg             96  2.711 2.802 3.020   1.219 1.243 1.324       1446    19   3920
   u_sad_array.g_quad[2].u_quad_gate.u_icg             96  2.604 2.736 3.013   1.149 1.214 1.334       1450    17   4762
   u_sad_array.g_quad[3].u_quad_gate.u_icg             96  2.641 2.756 3.018   1.160 1.221 1.334       1451    17   4063
   u_sad_array.g_quad[4].u_quad_gate.u_icg             96  2.606 2.781 3.019   1.152 1.233 1.334       1443    17   4536
   u_sad_array.g_quad[5].u_quad_gate.u_icg             96  2.707 2.799 3.023   1.217 1.240 1.325       1448    19   3911
   u_sad_array.g_quad[6].u_quad_gate.u_icg             96  2.702 2.786 2.885   1.206 1.234 1.280       1450    19   4043
   u_sad_array.g_quad[7].u_quad_gate.u_icg             96  2.622 2.765 3.009   1.161 1.222 1.332       1450    19   4266
   u_sad_array.g_quad[8].u_quad_gate.u_icg             96  2.605 2.786 3.018   1.151 1.236 1.333       1445    18   4233
   u_sad_array.g_quad[9].u_quad_gate.u_icg             96  2.720 2.799 2.897   1.219 1.240 1.283       1445    19   3883
   u_sad_array.u_accumulate_gate.u_icg                273  2.647 2.757 3.017   1.171 1.212 1.314       1275    18   4240
   u_tracker.ring_entry[0].u_gate.u_icg                57  2.684 2.739 2.792   1.175 1.199 1.223       1502    18   3716
   u_tracker.ring_entry[1].u_gate.u_icg                57  2.694 2.741 2.790   1.176 1.200 1.225       1515    18   3766
   u_tracker.ring_entry[2].u_gate.u_icg                57  2.784 2.803 2.822   1.220 1.227 1.235       1503    19   3650
   u_tracker.ring_entry[3].u_gate.u_icg                57  2.696 2.747 2.797   1.180 1.204 1.226       1513    18   3787
   u_tracker.step_gate[0].gate.u_gate.u_icg            49  2.752 2.793 2.823   1.207 1.223 1.237       1766    19   3789
   u_tracker.step_gate[10].gate.u_gate.u_icg           77  2.674 2.726 2.788   1.173 1.197 1.229       2123    18   3882
   u_tracker.step_gate[1].gate.u_gate.u_icg            39  2.808 2.814 2.821   1.228 1.233 1.238       1872    19   3832
   u_tracker.step_gate[3].gate.u_gate.u_icg            30  2.702 2.730 2.845   1.186 1.198 1.244       2083    18   3702
   u_tracker.step_gate[4].gate.u_gate.u_icg            20  2.627 2.631 2.638   1.156 1.157 1.159       2179    17   4019
   u_tracker.step_gate[7].gate.u_gate.u_icg            38  2.710 2.749 2.794   1.189 1.207 1.223       1836    19   3791
   u_tracker.step_gate[8].gate.u_gate.u_icg            19  2.698 2.740 2.790   1.187 1.202 1.220       1989    18   3984
   u_tracker.step_gate[9].gate.u_gate.u_icg            16  2.793 2.796 2.797   1.222 1.225 1.226       1963    19   3734
   u_tracker.u_apply_operand_gate.u_icg                31  2.649 2.651 2.653   1.163 1.166 1.168       2169    17   3995
   u_tracker.u_apply_result_gate.u_icg                 40  2.664 2.668 2.670   1.170 1.173 1.175       2203    17   3976
   u_tracker.u_blend_operand_gate.u_icg                25  2.801 2.803 2.804   1.227 1.229 1.230       1955    19   3785
   u_tracker.u_blend_result_gate.u_icg                 14  2.770 2.771 2.772   1.216 1.217 1.218       2071    19   3702
   u_tracker.u_gain_operand_gate.u_icg                 26  2.615 2.616 2.618   1.150 1.152 1.153       2405    17   4053
   u_tracker.u_gain_result_gate.u_icg                  29  2.647 2.660 2.669   1.156 1.171 1.180       2306    17   3942
   u_tracker.u_row_gate.u_icg                         105  2.659 2.666 2.674   1.168 1.175 1.183       1744    18   3696
   u_tracker.u_run_gate.u_icg                          52  2.783 2.788 2.794   1.216 1.220 1.223       1574    19   3709
   u_window_store.g_chain[1].u_gate.u_icg            1152  2.575 2.799 2.983   1.164 1.236 1.365       2748    18   3949
   u_window_store.g_chain[2].u_gate.u_icg            1152  2.585 2.809 2.986   1.174 1.241 1.342       2764    18   3989
   u_window_store.g_chain[3].u_gate.u_icg            1152  2.566 2.810 3.028   1.166 1.239 1.338       2783    18   3966
   u_window_store.g_chain[4].u_gate.u_icg            1152  2.520 2.818 2.988   1.161 1.241 1.364       2813    18   4068
   u_window_store.u_fill_gate.u_icg                  1152  2.610 2.793 2.958   1.159 1.236 1.376       2638    18   3857
   u_window_store.u_hold_gate.u_icg                  1152  2.514 2.804 2.977   1.158 1.239 1.380       2731    18   3870

The delay buffers at the root
-----------------------------

The ``clk`` port sits on the west edge at y = 1,704.78 um. The port net
runs 1,049 um of routed wire to ``wire52834``, the one buffer that the
tree step's ``-repair_clock_nets`` put on a long clock wire, which stands in
channel C2 at x = 616 um. Its net ``net52833`` is the fork of the two trees:

.. list-table:: Root of the ``clk`` tree, routed (arrival at each output, ns)
   :header-rows: 1

   * - Cell
     - Place (um)
     - Slow
     - Fast
     - Drives
   * - port ``clk``
     - 0, 1705
     - 0
     - 0
     - 1,049 um to ``wire52834``
   * - ``wire52834``
     - 616, 1280
     - 0.441
     - 0.171
     - ``net52833``, the fork
   * - ``delaybuf_157_clk``
     - 737, 1212
     - 0.595
     - 0.240
     - the next delay buffer
   * - ``delaybuf_158_clk``
     - 847, 1204
     - 0.712
     - 0.288
     - the next, 691 um routed around bank 6 and the field store
       (411 um straight)
   * - ``delaybuf_159_clk``
     - 957, 909
     - 0.870
     - 0.368
     - the next
   * - ``delaybuf_160_clk``
     - 1067, 909
     - 0.975
     - 0.416
     - ``clkbuf_regs_0_clk``
   * - ``clkbuf_regs_0_clk``
     - 1166, 902
     - 1.077
     - 0.462
     - the tree of the 4,261 ungated flip-flops
   * - ``clkbuf_0_clk``
     - 1158, 860
     - 0.646
     - 0.280
     - the gates' tree (9,796 flip-flops and the 11 SRAM pins)

The four delay buffers come from the step that follows the build of the
trees::

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 161 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 165

At each point where subtrees of one clock meet, the builder estimates the
mean arrival at the sinks below each branch, through the gates and their
own trees, and puts a chain of ``sg13g2_buf_16`` (``delaybuf_N_clk``) ahead
of the earlier branches. At ``net52833`` the ungated flip-flops were the
early branch, since their path runs through no gate, so the four buffers
went ahead of ``clkbuf_regs_0_clk``, strung from the fork in channel C2
to the root at the top edge of the band. The chain adds 0.515 ns at the
slow corner and 0.229 ns at the fast one from its input to its last output
(0.575 and 0.286 ns after the tree). As a result ``clkbuf_regs_0_clk``
sends its edge 0.431 ns after ``clkbuf_0_clk``, which stands 49 um away.

The balance works on the means as intended: the ungated band flip-flops
average 2.64 to 2.69 ns and the gated units 2.68 to 2.81 ns. Without the
chain the ungated flip-flops would come about 0.43 ns earlier and the skew
would grow, so the buffers are not a cause of the skew. They do add about
0.5 ns of insertion to 4,261 flip-flops. The other 157 delay buffers stand
in the gates' tree, in 105 chains of one to five, ahead of gates and groups
of gates. Note that the ``CTS_ARGS`` of release 1.0 pass ``-balance_levels``,
which this OpenROAD ignores (CTS-0132). The balancing above is its
default.

From the port to each group
---------------------------

For each group the table gives the straight (Manhattan) distance from the
port to the group's centre, and the tree's path from the port to the
group's median sink, the pin with the median slow arrival: the cells on it,
the sum of the straight hops from each driver to its next load, and the
routed length of those hops along the wires of ``6_final.odb``. The gates'
rows are in the list above.

.. list-table:: From the port to each group (um)
   :header-rows: 1

   * - Group
     - Centre x, y
     - Straight, port to centre
     - Cells on the path
     - Straight hops
     - Routed path
   * - band west lower
     - 469, 356
     - 1,818
     - 18
     - 4,108
     - 4,399
   * - band centre lower
     - 1117, 254
     - 2,568
     - 18
     - 3,979
     - 4,318
   * - band east lower
     - 1886, 189
     - 3,402
     - 18
     - 3,912
     - 4,253
   * - band west upper
     - 390, 666
     - 1,429
     - 18
     - 4,094
     - 4,436
   * - band centre upper
     - 1010, 689
     - 2,025
     - 18
     - 4,184
     - 4,493
   * - band east upper
     - 1890, 696
     - 2,898
     - 18
     - 4,083
     - 4,401
   * - west strip
     - 126, 1141
     - 690
     - 18
     - 4,025
     - 4,333
   * - east strip
     - 2277, 935
     - 3,046
     - 18
     - 4,722
     - 5,136
   * - spine
     - 1162, 1461
     - 1,406
     - 18
     - 4,989
     - 5,355
   * - channel bank4 to bank0
     - 708, 1604
     - 809
     - 18
     - 4,840
     - 6,014
   * - channel bank5 to bank1
     - 1625, 1606
     - 1,724
     - 18
     - 5,017
     - 5,885
   * - channel bank6 to bank2
     - 651, 1246
     - 1,110
     - 18
     - 4,519
     - 5,379
   * - channel bank7 to bank3
     - 1610, 1252
     - 2,063
     - 18
     - 4,373
     - 5,512
   * - macro block, other
     - 711, 958
     - 1,457
     - 18
     - 4,164
     - 4,477
   * - SRAM pins, ``hreg_sram_clock_left``
     - 279, 1296
     - 688
     - 11
     - 3,865
     - 5,185
   * - SRAM pins, ``hreg_sram_clock_right``
     - 1263, 1222
     - 1,746
     - 11
     - 3,586
     - 5,282

Every path first runs about 2 mm, from the port through ``wire52834`` to the
two roots at the top edge of the band near the spine, and fans out only
there. A group's distance from the port therefore says little about its
path: the left channel of C1 is 809 um from the port in a straight line and
6,014 um from it along the routed tree. The routed path is 1.07 to 1.09
times the straight hops in the band, the side strips and the spine, 1.17 to
1.26 times into the four channels, and 1.34 and 1.47 times to the SRAM pins.

Routed clock nets against the estimate
--------------------------------------

Placement-stage timing, and with it the tree step's own repair and the
choice of the SRAM taps, sees each net as a Steiner tree of its pins with
the clock wire's 0.219 fF/um (``set_wire_rc -clock`` in
``flow/layer_rc.tcl``). ``scripts/clock_wires.py`` takes that length as the
estimated wire capacitance over 0.219 fF/um, from ``estimate_parasitics
-placement`` on the final placement, and compares it with the length of the
routed wires in ``6_final.odb`` and with the extracted capacitance of
the sign-off run at the slow corner. Trunk nets are those with a tenth of their
clock's sinks or more below them, leaf nets drive flip-flops, and SRAM
branches lead only to SRAM pins.

.. list-table:: Clock nets over 100 um routed, both clocks (lengths in um, capacitance in fF)
   :header-rows: 1

   * - Kind
     - Nets
     - Routed
     - Steiner
     - Ratio
     - Median ratio
     - 90th percentile
     - Largest
     - Estimated cap.
     - Extracted cap., slow
     - Ratio
   * - trunk
     - 34
     - 11,023
     - 9,906
     - 1.11
     - 1.01
     - 1.04
     - 2.03
     - 2,169.4
     - 1,783.3
     - 0.82
   * - branch
     - 676
     - 199,009
     - 182,498
     - 1.09
     - 1.01
     - 1.10
     - 2.34
     - 39,967.1
     - 33,797.9
     - 0.85
   * - leaf
     - 1,426
     - 216,315
     - 209,827
     - 1.03
     - 1.03
     - 1.09
     - 1.30
     - 45,952.2
     - 39,120.3
     - 0.85
   * - SRAM branch
     - 2
     - 4,576
     - 1,488
     - 3.07
     - 3.10
     - 3.32
     - 3.32
     - 326.0
     - 907.4
     - 2.78
   * - all
     - 2,138
     - 430,925
     - 403,720
     - 1.07
     - 1.03
     - 1.09
     - 3.32
     - 88,414.7
     - 75,608.8
     - 0.86

The tree as a whole routes 7% over its estimate, and its extracted
capacitance is 0.86 of the estimate, so routed it is faster than placement
timing saw it: the flip-flop mean falls from 3.308 to 2.762 ns. The
exceptions are the two SRAM column branches and the nets that climb from
the band into the macro block. The 20 nets with the most routed length over
their estimate (``scripts/clock_wires.py``; driver and farthest load in
um)::

   net                          kind        loads  routed Steiner  ratio  est. fF extr. fF  driver x, y and farthest load x, y
   hreg_sram_clock_left         SRAM branch     5    2229     670   3.32    146.8    406.5  664, 1295 to 663, 1658
   hreg_sram_clock_right        SRAM branch     6    2348     818   2.87    179.2    500.9  1634, 1264 to 1649, 1658
   clknet_7_56__leaf_clk_regs   branch          7    1986    1010   1.97    221.1    385.5  723, 864 to 840, 1605
   clknet_7_123__leaf_clk_regs  branch          6    1920     949   2.02    207.9    392.1  1594, 917 to 1718, 1593
   clknet_4_13_0_clk            branch          4    2127    1191   1.79    260.9    391.7  1639, 917 to 1563, 1593
   clknet_2_2_0_clk             trunk           2    1489     734   2.03    160.8    296.2  1714, 833 to 1640, 1265
   clknet_7_124__leaf_clk_regs  branch          6    1679     949   1.77    207.8    313.3  1838, 849 to 1775, 1590
   clknet_7_118__leaf_clk_regs  branch          6    1223     523   2.34    114.5    194.4  1620, 913 to 1575, 1230
   clknet_7_59__leaf_clk_regs   branch          6    1699    1023   1.66    224.0    276.6  597, 871 to 473, 1612
   clknet_7_119__leaf_clk_regs  branch          6    1216     579   2.10    126.7    244.4  1760, 913 to 1644, 1287
   clknet_7_48__leaf_clk_regs   branch          7    1166     589   1.98    129.0    202.1  593, 928 to 625, 1223
   clknet_6_25_0_clk_regs       branch          2    1044     485   2.15    106.3    223.3  593, 913 to 669, 1249
   clknet_7_113__leaf_clk_regs  branch          7    1073     542   1.98    118.8    203.8  1533, 917 to 1492, 1283
   clknet_7_122__leaf_clk_regs  branch          6    1413     886   1.60    194.0    303.0  1518, 917 to 1554, 1638
   clknet_7_58__leaf_clk_regs   branch          7    1491    1007   1.48    220.5    277.2  616, 890 to 421, 1605
   delaynet_8_clk               branch          1     891     445   2.00     97.5    177.1  1763, 1246 to 1849, 1605
   clknet_7_60__leaf_clk_regs   branch          6    1010     590   1.71    129.1    211.1  881, 837 to 941, 1280
   delaynet_126_clk             branch          2    1046     638   1.64    139.8    235.5  463, 864 to 670, 1295
   clknet_7_57__leaf_clk_regs   branch          7    1384     992   1.40    217.2    277.2  836, 894 to 996, 1586
   clknet_7_49__leaf_clk_regs   branch          7    1052     672   1.56    147.2    178.1  442, 920 to 708, 1238

The SRAM clock nets, routed against the estimate:

.. list-table:: SRAM clock nets (lengths in um, capacitance in fF, slow corner)
   :header-rows: 1

   * - Net
     - Routed
     - Steiner
     - Estimated cap.
     - Extracted cap.
   * - ``hreg_sram_clock_left`` (left column branch)
     - 2,229
     - 670
     - 146.8
     - 406.5
   * - ``hreg_sram_clock_right`` (right column branch)
     - 2,348
     - 818
     - 179.2
     - 500.9
   * - ``delaynet_126_clk`` (left tap)
     - 1,046
     - 638
     - 139.8
     - 235.5
   * - ``clknet_2_2_0_clk`` (right tap)
     - 1,489
     - 734
     - 160.8
     - 296.2
   * - the 11 nets from a pin buffer to its SRAM pin
     - 9 to 19 each
     - 10 to 20 each
     - 2.2 to 4.4 each
     - 1.2 to 3.8 each

The routed lengths are the sum of the wires' centre-line segments. For the
nets checked, OpenROAD's own ``dbWire::getLength`` gives 0.1 to 0.2% more.

The tree
--------

.. image:: 2026-12-25-clock-tree-1.0.png
   :width: 700
   :alt: Clock nets of release 1.0 by kind over the SRAM outlines

The ``clk`` and ``reg_clk`` nets of ``6_final.odb``, drawn by
``scripts/clock_picture.py`` from the routed wires: trunk red, branches
blue, leaf nets grey, SRAM branches green, buffers as black marks, clock
gates purple and delay buffers orange. The port net runs down the west edge
into channel C2, the delay buffers line the top of the band, and the green
column branches run out through the side strips and back into each channel.

Causes
------

Skew. Three parts of the tree make up the 615 ps (577 ps with the flow's
own extraction):

- Channel flip-flops. The ungated flip-flops of the channels and the spine
  hang on level-7 nets of the register tree that start at buffers along the
  top edge of the band (y = 830 to 930 um) and end at leaf buffers in the
  channels (y = 1,220 to 1,640 um). The builder lays these out as straight
  wires of 500 to 1,200 um, and the router takes them around the SRAMs at
  1.4 to 2.3 times that length. On the path to the median sink of C1's
  right channel that net (``clkbuf_7_124__f_clk_regs`` to
  ``clkbuf_leaf_465_clk_regs``, 804 um straight, 1,325 um routed) takes
  0.423 ns at the slow corner, where the same level of the path to the
  band's west lower region takes 0.139 ns. These flip-flops set the latest
  arrival, 3.111 ns.
- Gated flip-flops. Without the ungated flip-flops of the channels and the
  spine the spread is still 539 ps, and the gated flip-flops alone spread
  521 ps (2.514 to 3.035 ns). The gates' clock pins are reached between
  1.93 and 2.88 ns, and the gates' own subtrees (0 to 0.48 ns) do not make
  up the difference. The latency balance evens out mean arrivals, per
  branch and in whole buffers of about 0.1 ns, so each of the window
  store's six gate groups still spreads by 0.35 to 0.47 ns.
- The ungated flip-flops outside the channels and the spine spread by
  291 ps.

Our reading is that a change to the channels alone cannot reach the plan's
150 ps. The gates' tree would have to be balanced gate by gate as well.

SRAM clock advance. The taps were chosen by the placement estimate, and the
tree step met 0.8 ns::

   [INFO FLW-0953] SRAM clock branch left, round 2: tap delaynet_126_clk at 2.050 ns, advance off by -0.029 ns.
   [INFO FLW-0953] SRAM clock branch right, round 2: tap clknet_2_2_0_clk at 1.995 ns, advance off by +0.028 ns.

Routing then made the tree up to the taps faster by about as much as the
flip-flops, but the path from each tap to its SRAM pins slower
(slow corner, ns):

.. list-table:: SRAM clock path, after the tree and routed
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed
   * - flip-flop mean
     - 3.308
     - 2.762
   * - output of the left tap (``delaybuf_126_clk``)
     - 1.974
     - 1.481
   * - from the left tap to its SRAM pins (mean of 5)
     - 0.426
     - 0.632
   * - output of the right tap (``clkbuf_2_2_0_clk``)
     - 1.928
     - 1.434
   * - from the right tap to its SRAM pins (mean of 6)
     - 0.417
     - 0.823
   * - SRAM pin mean
     - 2.370
     - 2.192
   * - advance
     - 0.938
     - 0.571

The flip-flop mean fell by 0.546 ns and the taps by 0.493 and 0.494 ns,
which costs 0.05 ns of advance. The rest, 0.32 ns, is the path from the
taps to the pins, which grew by 0.21 ns on the left and 0.41 ns on the
right. Both the tap nets and the column branches route 1.6 to 3.3 times
their estimate, with 1.7 to 2.8 times the estimated capacitance, and the
branch and pin buffers slow down under that load and slew. Each column's
branch buffer stands at the mean of its column's pins, in channel C2
(664, 1295 um and 1634, 1264 um), and the SRAMs block Metal1 to Metal4. The
router takes the column nets around the SRAMs through the side strips
rather than over them on Metal5, which carries the macro grid. The advance
the plan asks for is thus lost between placement and routing on four nets
that the estimate sees at 0.3 to 0.6 of their routed length.

Not run or not checked
----------------------

- The sign-off run that extracted the parasitics ran the timing group
  only. It passed every check of that group (``SIGNOFF PARTIAL``, 8 passed,
  setup +0.015466 ns and hold +0.045527 ns as in the release run), and
  served here for its SPEF files and its mean arrival and skew.
- Only mode func at the slow and fast corners was broken down. The shift
  mode and the typical corner were not, nor was the ECO level.
- Gated flip-flops were grouped by gate only, not also by region.
- The account of the latency balance rests on the tree step's log and the
  tree it left, not on OpenROAD's source.
- The Steiner lengths are those of ``estimate_parasitics -placement`` on
  the final placement, which differs from the tree step's by the routed
  ECO stage's moves and its 8 clock pin buffers.
- Routed paths between two pins are the shortest way along the net's wire
  centre lines, with each pin joined to the wire points within 0.5 um of
  its box. They were not checked against another tool.
- No change to the tree was tried.
