Placement repair time: the scan-enable net estimated again on every flip-flop resize
====================================================================================

Placement's repair to the design slew limit (ORFS step ``3_4_place_resized``,
``repair_design``) took 1,952 s in the release run of 8fce3a6 at fourteen
threads and 1,903 s in a trial at two: it runs on one thread. CI, which runs
the flow to placement, spent most of its 6,022 s (395b9da) there and in global
placement. This record gives the cause and three trials of a change. Neither
change is in the flow of 8fce3a6.

Cause
-----

Read in three runs on the ``3_3_place_gp.odb`` of the head's placement
(identical in the release run, runs 5 and 7, and the build of 395b9da: 1,484
instances resized and 11,377 buffers inserted each time):

- With ``set_debug_level RSZ repair_net 1`` and each log line timed, the
  repair took 2,014 s at one thread. Of the first 960 s (59,909 drivers),
  the outputs of flip-flops with long or wide nets took most: the window
  store's ``g_chain[*].window`` (280 s) and ``fill`` (207 s) registers, the
  SAD array's ``beat_delay`` (70 s), the tracker's ``n_pos_q`` (41 s) and
  the scan delay line (34 s), at 3 to 4.4 s each. A driver whose net only
  needed a buffer took milliseconds.
- A ``perf`` profile of those stretches: 41 % of the time in
  ``est::EstimateParasitics::estimateWireParasiticSteiner`` (24 % in the
  Steiner builder's ``primDijkstra``), 36 % in the delay calculator
  (``sta::ReduceToPi::reducePiDfs`` and the Elmore reduction), all under
  ``rsz::RepairDesign::repairNet``.
- The repair walks the drivers from the outputs back. Those 3 to 4 s drivers
  are the ones whose flip-flop it sizes up. A resize makes the parasitics of
  every net on the cell invalid, the scan-enable net among them: 14,146 pins
  from the ``scan_en`` port buffer, which starts at a port and so is repaired
  last. Until then every flip-flop resize made the resizer build its Steiner
  tree again and the delay calculator reduce it again. Making that net
  dont-touch (an earlier trial) does not help, since it is still estimated.

Trial 1: trees before global placement (rejected)
-------------------------------------------------

Signal nets of more than 300 pins (the scan-enable net, the reset net
``_095116_`` of 1,083 pins behind its scan-mode multiplexer, and the
multiplexer select ``_063467_`` of 388 pins) were built as trees by the
resizer's own net repair (``rsz::repair_net_cmd``, same margins) before
global placement, on the positions of the placement without ports, in a
clone of 8fce3a6 at four threads:

- Dont-touch on the new buffers stopped global placement's timing-driven
  repair with RSZ-3006 (a buffer before a dont-touch load); dont-touch on
  their nets ran.
- Global placement took 619 s (10:19) against 2,369 s (39:29) in the release
  run, and the placement repair step 419 s.
- The placement after detailed placement and setup repair was 5.089 Mm of
  HPWL against 4.441 Mm (+14.6 %). A tree built on the rough placement binds
  the flip-flops into small nets, which global placement then pulls
  together; the one wide net it replaced had weighed little. Rejected on
  that figure.

Trial 2: trees before the placement repair
------------------------------------------

The same nets built as trees at the start of the placement repair step (ORFS
hook ``PRE_RESIZE_TCL``), on the global placement's positions, where the
repair itself would have built them last. Clone of 8fce3a6, from the release
run's own ``3_3_place_gp.odb``, four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 8fce3a6
     - Trial 2
   * - trees (scan enable, reset, select)
     - built by the repair, last
     - 2,466, 204 and 74 buffers, 35 s
   * - ``repair_design``
     - 1,952 s
     - 269 s
   * - resized / buffers inserted by the repair
     - 1,484 / 11,377
     - 1,442 / 8,572 (11,316 with the trees)
   * - instances after the repair
     - 85,760
     - 85,699
   * - design area after the repair
     - 2,446,860 um2
     - 2,445,581 um2
   * - HPWL after detailed placement
     - 4,440,913 um
     - 4,438,846 um
   * - worst setup slack after placement's setup repair
     - -0.004 ns
     - -0.066 ns
   * - total negative slack there
     - -0.004 ns
     - -0.068 ns

The worst path is the same in both: ``ref_valid`` (input port) to
``u_ref_fill.ref_ready``, about thirty levels of logic, which the setup
repair leaves a little differently; it is the path that run 4's routed
database missed by 4.5 ps and that the routed ECO stage repairs. Trial 2 was
judged at placement only and not routed.

Global placement keeps its cost: its timing-driven mode runs the same repair
twice as a virtual trial, so in the release run it took 39 minutes at
fourteen threads (192 % CPU).

Trial 3: scan enable pins joined after global placement
-------------------------------------------------------

Trial 2, and the scan flip-flops' enable pins left open by the scan swap at
the floorplan (``flow/scan_replace.tcl``) and joined to the scan-enable net
in the scan stitch after global placement (``flow/scan_stitch.tcl``), as the
scan data pins already are. Clone of 8fce3a6, four threads, from synthesis:

- Global placement took 495 s (8:15) against 2,369 s, the placement repair
  step 480 s.
- HPWL after detailed placement 4,479,576 um (+0.9 %); design area
  2,446,640 um2.
- After placement's setup repair: worst slack -0.210 ns, total -1.586 ns,
  against -0.004 ns. The failing endpoints are port paths:
  ``u_ref_fill.ref_ready`` (-0.21 ns) and eleven of ``u_cam_in.row_count``
  (-0.06 to -0.15 ns).

Without the scan-enable net, global placement ends in another placement,
and on it the input port paths come out worse. The trial shows where global
placement's time goes, but its placement is not as good; it is not taken.

Open
----

- Trial 2 goes into the flow after release 1.1's run, whose placement it
  would change; a routed run of the new placement is then needed.
- Global placement's two virtual repairs: no change that keeps the
  placement has been found (trial 3 removes their cost but moves the
  placement and loses 0.2 ns on port paths).
