Second clock trim after global route: routed, and taken out
===========================================================

Commit 8fce3a6 ran the clock trim (``flow/clock_trim.tcl``) a second time at
the end of global route, on the global-route estimate, inside an incremental
global route, with the resized cells legalized and the guides written again.
Run 7 tried it on the placement and tree of runs 4 and 5 (clone of 79a4d47
with that hook), and was routed in this session at five threads with the
flow's ``do-5_2_route``, ``do-5_3_fillcell``, ``do-5_route`` and
``do-finish`` steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (one trim, at the tree)
     - Run 7 (second trim at global route)
   * - ``clk`` spread after global route, flow's estimate (FLW-1021)
     - 0.170 ns
     - 0.158 ns
   * - hold after global route
     - not recorded
     - +0.042 ns
   * - routed ECO stage
     - setup and hold met at both corners
     - setup and hold met at both corners (39, then 2 instances changed)
   * - ``make figures``, ``clk`` flip-flop skew, slow corner
     - 151 ps (2.486 to 2.638 ns)
     - 215 ps (2.474 to 2.689 ns)
   * - ``make figures``, SRAM clock advance, slow corner
     - 0.762 ns
     - 0.786 ns
   * - ``signoff run --only timing``
     - passed (run in the earlier session)
     - slack 39 of 39 passed

Cause, from the per-pin arrivals of both runs on their ``6_final.spef`` at
the slow corner (``scripts/clock_arrivals.tcl``): groups that the second
trim slowed down on the global-route estimate came out late when routed (the
window store's ``g_chain[3]`` clone 9 group +95 ps, ``g_chain[2]`` clone 9
leaf 1 +134 ps, SAD quad 1 clone 6 leaf 1 +71 ps against run 5), and groups
that it sped up came out early (the register file's ``g_parameter[5]`` leaf
4, 2.563 to 2.474 ns). The trim's sizes were right for the global-route
estimate of the clock nets and wrong for their detailed routes: at the
placement estimate, where the first trim runs, the error it leaves is
smaller than what the second trim corrects for.

The hook was taken out of the flow, and the release run restarted from
global route without it. The per-group step of the first trim stays.
