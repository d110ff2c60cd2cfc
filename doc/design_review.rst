Design review
=============

The plan was reviewed against the requirements before any design work, in
three independent passes (steady-state operation; limits, errors and mode
changes; budgets). A second review of the plan added five cases. Findings 1
to 13 each come with a failing case that was worked through the plan by
hand, and finding 14 came up while the long bench case was written. Later
findings (15 to 17) came from a read of the landed design and its sign-off
reports, 18 to 20 from a read of release 1.0, and 21 from a strict
reading of the kit's antenna rules on the GDS of the layout of 607e649.
Each row gives the fix that the design now carries and the bench run, flow
run or check that covers it. Bench runs are named by their ``+case=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Facing banks held rows two apart, so predicted row 1 needed banks 0, 1
       and 2 with 0 and 2 on one AND-OR: 12 cycles for an 8-cycle window.
     - serious
     - Facing banks hold rows four apart (0/4, 1/5, 2/6, 3/7), so three
       consecutive rows come from three different pairs; four-to-three
       select at the spine's foot; spine of about 200 um.
     - ``residues`` (predicted row through all eight residues)
   * - 2
     - Position-only state with gain 0.5 lagged a steady drift of 4 px per
       row by 8 px, outside the search.
     - serious
     - Drift term per axis; the search is centred on position plus drift;
       the limit applies to the change of drift (half a row, and with the
       reset gains 1, 2, 2 and 3 pixels at W = 7, 9, 11 and 13, set by the
       second row after the change); low-confidence segments re-centre on
       their left neighbour.
     - ``drift_limits``, ``workload``
   * - 3
     - A new press run started from the old run's state and stripe, or from
       random SRAM contents after power-up.
     - serious
     - Run-start command flushes the stripe, restarts the fill's row count
       and takes the first row's state from the initial-state registers;
       rows after a core reset are dropped until a run starts.
     - ``runs``, ``gaps`` (first rows in the cycle after a run start)
   * - 4
     - Field-store read of the next row's segment 0 met the write of segment
       63 at a legal 33-cycle gap; segment 0's read was timed from a row
       start that can't be known.
     - serious
     - Reads on cycles 4 mod 8, writes on 3 mod 8; segments 0 and 1 of the
       next row are read in the current row's tail and held.
     - ``gaps`` (gaps of 32 to 40 cycles and long gaps)
   * - 5
     - A core reset after the acknowledge made the core repeat a write; a
       register-side reset could corrupt the data the core was sampling.
     - serious
     - The register side owns ``reg_ack``; holding registers have no reset.
     - ``resets_transfer``
   * - 6
     - A double-bit upset restarted its segment from the initial state,
       about seven rows of defects.
     - moderate
     - The word is replaced by the left neighbour's row-above word with the
       initial variance, flagged and counted.
     - ``secded``
   * - 7
     - SRAM input hold (0.8 to 1.05 ns slow, 0.4 ns fast) against 0.35 to
       0.45 ns clock-to-output: about 700 delay gates, which the kit update
       bans, so the ECO would change about 13% of instances.
     - serious
     - SRAM clock pins taken about 0.8 ns ahead of the flip-flops; hold
       repair with buffers; the ECO's expected cost is reported from the
       first routed run.
     - clock-tree and routed runs (``runs/``)
   * - 8
     - The core was sized on pre-scan area: 61% at global placement, and the
       logic band at about 90% after the clock tree.
     - serious
     - Utilization measured at global placement on the scan netlist;
       core of about 2,050 x 1,580 um; band density reported at each
       placement.
     - placement runs (``runs/``)
   * - 9
     - Second review, case 1: a segment on a blank margin that coasts at the
       old vertical drift held back retirement, so the stripe advanced at its
       pace and 63 good segments lost residency. A margin brighter than grey
       64, or a band of lines running down the web, did the same after that
       fix: its three rows tie, the lowest index took the row above with the
       confidence of the horizontal fit, and the segment ran up by a row per
       row and held the stripe back. After that, a segment at a band's edge
       with a few textured pixels beside the lines (W = 7, static shift +1.3
       pixels and -0.3 rows) had no exact tie: its top row won by about 25
       against a horizontal curvature of about 2,600, it stepped a row up in
       every row as a confident segment, and most of the field fell behind
       and re-centred onto its track. The zero row above the image also gave
       a confident half-row measurement in a run's first row. Rating the
       vertical axis on its own then made a second failure common: on a
       reference whose vertical gradient vanishes every few rows (value
       noise with knots five rows apart, W = 7 or 13, contrast 30 to 100, a
       static shift near half a row, reset values), most segments were low
       confidence in such a row, yet took the whole-row step of a column
       without a vertex with a gain near 0.4; retirement followed the few
       confident segments, so segments close to the truth lost their rows;
       and a lost group that started at segment 0 re-centred on itself and
       kept a drift that the rounded-down drift step never unlearnt. Whole
       rows of segments were lost, and at low contrast the field. With that
       mended, a printed web whose texture continues past the reference's
       edges (W = 13, contrast about 30, a static shift of 2.5 to 4.5
       pixels) put on-track segments off track: in a row where only the edge
       segment that the web moves towards was confident, whose window reads
       zero words past the row, up to seventeen segments that had been low
       confidence for three rows re-centred on its wrong state (mean error
       0.28 to 1.18 pixels in one row), and in other scenes segments near
       the edge lost residency.
     - serious
     - A tie on an axis without structure carries no measurement, so that
       axis takes a gain of 0, and a segment without a vertical measurement
       is low confidence. The vertical axis has its own confidence (its
       curvature or slope on the horizontal curvature's scale); the
       measurement's confidence is the lower of the two axes' and sets the
       vertical measurement noise, and the vertical axis takes a gain only
       when its own confidence reaches the threshold, so a segment without
       vertical gradient coasts on its state. A window whose top row lies
       above the image measures no vertical shift. The drift step is
       rounded, so a small drift decays once the position stays. The stripe
       follows the fourth-lowest need over the segments that have not been
       low confidence for three rows or more, and keeps one row below it, so
       up to three segments that fall behind, and any that have lost their
       structure, don't hold it back, and segments that run ahead never move
       it; a
       segment left behind is not resident, flagged and re-centred on the
       nearest source to its left, else on the row above's last source. A
       source is a confident segment whose search window lies within the
       row, so an edge segment's error stays its own (plan, Measurement,
       Tracker update, Retirement).
     - ``lost_segment`` (run 1 a dark margin, run 2 a grey margin and a band
       of vertical lines, run 3 a segment at the edge of a band, run 4 a
       static scene on value noise of contrast 70 at +0.5 row over 40 rows,
       run 5 value noise of contrast 35 at -1.42 pixels and +0.39 rows with
       the texture continued past the reference's edges, the last four at
       the reset values; the case generator rejects a case in which a
       segment clear of the band is flagged in runs 2 and 3, or any segment
       is not resident in run 4, or any but segment 0 in run 5, and rejects
       run 4 under the model of c7155ec). ``make band-scenes``: 150 random band scenes at
       each of W = 7 and 13, none loses the field. ``make knot-scenes``: 200
       random value-noise scenes at each of W = 7 and 13 (150 static, 50
       drifting half a row per row), none loses a segment; the model of
       c7155ec fails 164 of them at W = 7. ``make edge-scenes``: the same
       scenes with the texture continued past the reference's edges; no
       segment but the edge segment is lost or off track (mean error over
       one pixel or row from row 10) at W = 7 or 13, where the model of
       0b5ed82 fails 6 of 200 at W = 13.
   * - 10
     - Second review, case 2: the DMA's held first word of the next run was
       taken as a row of the old run, or the new row 0 was flushed by the
       run start, so the run was registered against the wrong rows.
     - serious
     - ``ref_sof`` port; after a run start the fill discards words until
       ``ref_sof``; a ``ref_sof`` word that arrives during a run is held in
       the input buffer until the run start.
     - ``runs``
   * - 11
     - Second review, case 3: with only three rows searched and the fit
       centred on the winner, a true row past the half-row point had no
       neighbour row to fit and fell back to a whole row (0.45 row error).
     - serious
     - The vertical parabola is fitted through all three rows whichever
       wins, clamped to one row either side of the centre.
     - ``residues`` (predictions just below and above a half row)
   * - 12
     - Second review, case 4: segment 0's window was fetched in the line gap
       before a late reference row had arrived.
     - serious
     - Every window fetch, segment 0's included, is timed from its own first
       beat and uses the rows resident then.
     - ``gaps`` (row completing 200 cycles into a 1,000-cycle gap)
   * - 13
     - Second review, case 5: a register-side reset before ``reg_ack`` made
       the requester's held run-start write repeat, flushing rows already
       filled.
     - serious
     - The RUN write carries a run number; a repeat of the current number is
       ignored. Other accesses may repeat harmlessly.
     - ``resets_transfer``
   * - 14
     - Found while writing the long bench case: a run that starts at
       ``v0 = 6`` with half a row per row of drift left segments not
       resident in the model (in one scene 53, 29 and 24 in rows 1 to 3,
       and other counts in other scenes), since the stripe starts at ``base = 0`` and
       no row retires before row 1.
     - moderate
     - None in the RTL. The plan states the limit (``v0`` up to 4 at the
       steady drift limit), and the initial position is set by software.
     - Model run only. No bench case starts below ``v0 = 4``.
   * - 15
     - ``scan_en`` was held by case analysis in both sign-off modes, so its
       tree of about 14,000 scan-enable pins and the capture paths with
       ``test_mode`` set were timed in neither mode.
     - serious
     - In mode ``shift``, ``scan_en`` is an input with the shift budget (30%
       of the 40 ns shift period) and ``test_mode`` stays 1. Mode ``func``
       keeps both case values (constraints, test controls).
     - Sign-off timing of mode ``shift`` (the slack and sdc checks). Pending
       the next full run, since the clean run of 5765062 predates the change
       (9e11291).
   * - 16
     - The requirements give about 31,000 placed cells. W = 7, the smallest
       accepted width, synthesizes 60,015 logic cells flat (607e649), and
       its layout of 8607aca places 95,097 cells, fill cells left out
       (1,344 of them the diodes at the SRAMs).
     - serious
     - Not met. The window store and the SAD array keep three window rows a
       segment in flip-flops and compute all 3 x W SADs in one pass, which
       is 28,338 of the 50,717 cells of the per-unit count (plan, Size).
       Meeting the figure needs a smaller architecture. The core is sized
       from what W = 7 synthesizes (plan, Floorplan).
     - The size check of sign-off, against the requirements' 31,000 cells in
       the limits. It fails on both levels and stands in
       ``signoff/pending``.
   * - 17
     - Some flow settings carried the history of a run in their comments (the
       row halo gave the 522 DRC violations of the first full pass as its
       reason).
     - minor
     - A setting's comment gives only its short reason, and the history is
       in the run records.
     - A read of every comment in the 19 committed files under ``flow/`` at
       9b82e79. No comment names a run. Two reasons still quote a measured
       figure (the 18% load estimate behind the repair margins and the 501 ps
       of clock slew behind the clock-gate clones).
   * - 18
     - The kit ECO's stage report counted as moved only cells that kept their
       master. For ``make eco`` of 4f8d7ea it read moved 0, while sign-off's
       ``eco_moved_pct`` read 2.327% (about 2,100 cells).
     - minor
     - A cell counts as moved when its place or orientation changed, resized
       or not. The report gives the count as a share of the start's
       instances, with how many of them were resized and the count that kept
       their master beside it. The macro and port checks are unchanged.
     - The count alone in an OpenROAD session on ``3_place.odb`` of the
       clean build of 219df69 of 2026-12-25 against a copy with one cell
       moved, one turned in place, one resized and moved and one resized in
       place: moved 3 (1 resized, 2 kept their master), resized 2, and no
       other instance differs. A copy with one SRAM and the ``clk`` pin moved
       reads 1 macro and 1 port moved. ``make eco`` has not run with it.
   * - 19
     - The pin table of the integration notes still gave the clean run of
       5765062. The clean build of 219df69 places ``clk`` at 1,704.78 um and
       ``rst_n`` at 1,578.78 um, where the table gave 1,708.98 and
       1,425.48 um.
     - moderate
     - ``make pin-table`` writes the table from a database, with the run
       named in its title, and fails on a missing or unplaced port or a port
       in no group. The notes carry its output for the clean build of
       219df69.
     - ``make pin-table`` on ``3_place.odb`` and ``4_cts.odb`` of the clean
       build of 219df69 of 2026-12-25 (the same places). It fails on copies
       of ``4_cts.odb`` without ``cam_data[5]``, with the ``clk`` pin removed
       and the ``reg_ack`` pin unplaced, and with an extra port.
   * - 20
     - The README's only pictures were routed layouts with every layer
       drawn, in which the macros, the logic band and the clock tree could
       not be told apart.
     - minor
     - ``make unit-image`` draws a placed database with the SRAMs outlined
       and named, each cell in the colour of its top-level unit, clock tree
       cells and other flow buffers apart, and a legend. Numbered logic cells
       take the unit of the registers that they feed.
     - The picture of ``4_cts.odb`` of the clean build of 219df69 of
       2026-12-25 in the README, looked at: each unit of more than 100
       cells can be found by its colour.
   * - 21
     - The kit's antenna rules count the gates and metal inside each SRAM.
       The router's check sees them only through the macro's abstract, and
       the kit's deck takes a gate as protected once its driver joins it on
       any metal. On both levels of the layout of 607e649, the field store's
       ``A_ADDR[4]`` and ``A_ADDR[0]`` reached cumulative ratios of 256 and
       230 on Metal4 against 200 under a reading in which a driver protects a
       gate only from the metal that joins it.
     - serious
     - A diode beside every SRAM input that logic drives and beside every
       gate that an SRAM output drives, placed before global routing
       (``flow/macro_diodes.tcl``; plan, Antennas). ``make antenna`` runs the
       strict reading on each level's GDS in ``make signoff``.
     - ``make antenna`` on both levels (README, Status);
       ``make test-antenna-check``
