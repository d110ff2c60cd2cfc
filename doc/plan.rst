Huallaga-REG design plan
========================

Huallaga-REG registers the rows of one line-scan camera against a golden
reference image held in a rolling stripe of eight SRAM banks. For every scan
pixel it emits the reference pixel that lines up with it, resampled at the
measured shift, and for every 32-pixel segment it emits the measured shift.
The block runs on one core clock ``clk`` of 135 MHz (7.407 ns) and a
register clock ``reg_clk`` of 50 MHz. The chip carries four instances.

This document is the specification. Port-level behaviour, the register map
and the outcome of colliding requests are in the interface specification
(``doc/interface.rst``). All numbers below are exact unless marked as an
estimate.

Parameters and units
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``W``
     - 7 (odd, 7 to 13)
     - horizontal search positions, a parameter of the top
   * - ``H``
     - ``(W-1)/2``
     - search half-width in pixels (3 at W = 7)
   * - ``NW``
     - ``(W+45)/8`` rounded down
     - 64-bit words fetched per window row (6 for W of 7 or 9, 7 for 11 or 13)
   * - ``L``
     - 44
     - cycles from a beat's sampling edge to the edge at which its aligned word is sampled
   * - row
     - 2,048 pixels
     - 512 beats of four pixels, 256 reference words of eight pixels
   * - segment
     - 32 pixels
     - eight beats, four reference words; 64 segments per row

Pixels are unsigned 8-bit values. Within a beat or a word the lowest pixel
is in the lowest byte. Pixel ``x`` of a row is beat ``x / 4``, byte ``x mod 4``
on the camera side and word ``x / 8``, byte ``x mod 8`` on the reference side.

Positions and drifts are signed two's-complement fixed point with four
fraction bits (``Q.4``), so one unit is 1/16 pixel or 1/16 row. Variances are
unsigned with four fraction bits (pixel squared). All arithmetic below is on
these integers. ``>>>`` is an arithmetic shift right (rounds towards minus
infinity), ``sat`` clamps to the range of the destination field.

.. list-table:: State fields of one segment
   :header-rows: 1

   * - Field
     - Bits
     - Format and range
   * - ``pos_x``
     - 12
     - signed Q8.4, -128 to +127.9375 pixels (scan pixel ``x`` lines up with reference pixel ``x + pos_x``)
   * - ``drift_x``
     - 8
     - signed Q4.4, -8 to +7.9375 pixels per row
   * - ``var_x``
     - 7
     - unsigned Q3.4, 0 to 7.9375
   * - ``pos_y``
     - 12
     - signed Q8.4, -128 to +127.9375 rows (scan row ``k`` lines up with reference row ``k + pos_y``)
   * - ``drift_y``
     - 6
     - signed Q2.4, -2 to +1.9375 rows per row
   * - ``var_y``
     - 7
     - unsigned Q3.4
   * - ``low_count``
     - 3
     - consecutive rows of low confidence, saturating at 7
   * - ``confident``
     - 1
     - the last update had a confident measurement

The field-store data word packs these fields from bit 0 upwards in the order
of the table (``pos_x`` in bits 11:0, ``confident`` in bit 55); bit 56 is zero.

Normal operation
----------------

A press run starts with a run-start register command. It flushes the
reference stripe, restarts the fill's row count at the next reference word
that carries ``ref_sof`` and makes the next camera row the run's first row
(row ``k = 0``), whose predictions come from the initial-state registers.
The camera's first row carries ``cam_sof``.

For each processed camera row ``k`` and each segment ``s`` the block:

1. predicts the segment's position from its state in row ``k-1`` (the
   *row-above state*): ``pred = sat(pos + drift)`` per axis;
2. centres the search on the rounded prediction, column
   ``h = (pred_x + 8) >>> 4`` and row offset ``v = (pred_y + 8) >>> 4``, so
   the centre reference row is ``r = k + v``;
3. fetches a window of ``NW`` words from each of rows ``r-1``, ``r`` and ``r+1``;
4. scores ``3 x W`` candidate shifts by the sum of absolute differences (SAD)
   over the segment's 32 pixels;
5. finds the minimum, fits a parabola on each axis and derives a confidence;
6. updates the state with a two-axis Kalman step whose prior blends the
   prediction with the new state of the left neighbour;
7. writes the new state back to the field store, protected by a (64,57)
   SEC-DED code;
8. resamples the reference bilinearly at the piecewise-linear shift and
   emits each scan beat beside its four aligned reference pixels, ``L``
   cycles after the beat arrived, and one segment word per segment.

The pipeline never stalls. Every unit keeps pace with the camera, which
delivers a row of 512 beats on consecutive cycles and then a gap of at
least 32 cycles.

The search is centred on the prediction, which carries the drift, so a
steady drift is followed without lag and the trackable limit applies to the
change of drift from one row to the next. With the reset values of
``GAIN``, ``PROC_NOISE`` and ``MEAS_NOISE_X`` (``g`` and ``gd`` of 0.25, ``Q``
of 0.125 and ``R`` of 1.0 down to 0.125 pixel squared) the horizontal change
may be up to 1, 2, 2 and 3 pixels at W = 7, 9, 11 and 13. Vertically it may
be up to half a row at every W.

The second row after the change sets the horizontal limit. The first row's
prediction misses by the change. Its update takes a fraction ``K'`` of the
miss into ``pos`` (steps 2 to 4 of the tracker update, the left neighbour's
blend included), about 0.65 at these gains in the model, and step 5 adds
only ``gd K'`` of the change to the drift. The second row's prediction then
misses by ``1 - K'`` of the change in position and ``1 - gd K'`` in drift,
together about 1.2 times the change. Single segments, whose measurements
scatter, miss by up to about 1.4 times the change. From the third row on the
learnt drift grows and the miss falls. With the centre rounded, the winner
stays at least one column off the window's edge, where the parabola can
still be fitted, while the miss is below ``H - 1`` pixels. The limits above
are the largest whole-pixel changes that keep 1.4 times the change below
``H - 1``. On textured scenes in the model they hold, and one pixel more
loses segments to low confidence and re-centring.

W = 7 is set. It is the smallest width that the requirements accept, and
the cell count grows with W (51,309 cells at W = 7 and 54,642 at W = 9 in a
plain flat mapping, ``runs/2026-12-22-search-width.rst``). Even at W = 7 the
block misses the requirements' size of about 31,000 placed cells (see
Size).

Search window
-------------

The window of segment ``s`` starts at reference pixel
``p0 = 32 s + h - H``. Its first word is ``w0 = p0 >>> 3`` and its alignment
is ``a = p0 - 8 w0`` (0 to 7). The fetch reads words ``w0`` to
``w0 + NW - 1`` of each of the three rows. A word index outside 0 to 255
reads as zero. Local pixel ``i`` of a window row is reference pixel
``8 w0 + i``.

Candidate ``(dy, dx)`` with ``dy`` in -1, 0, +1 and ``dx`` in ``-H`` to ``+H``
compares scan pixel ``x = 32 s + u`` (``u`` = 0 to 31) with reference pixel
``x + h + dx`` of row ``r + dy``, which is local pixel ``a + u + dx + H`` of
window row ``dy + 1``:

``SAD(dy, dx) = sum over u of |scan(32 s + u) - window(dy+1, a + u + dx + H)|``

A SAD is at most 8,160 (13 bits). Candidate index ``c = (dy + 1) W + dx + H``
orders the candidates row by row from the top-left.

Residency. A reference row ``q`` is *resident* when ``q < 0`` (above the
reference image, read as zero words) or when the fill has written all 256
words of ``q`` and ``q`` has not been retired (``base <= q``). When any of the
three rows is not resident at the fetch, the whole window is written as
zeros, the segment is *not resident*, its measurement is invalid and it is
counted in ``NOT_RESIDENT``.

Measurement
-----------

Argmin. The winner is the candidate with the lowest SAD; among equal SADs
the lowest candidate index wins. Let it be ``(wy, wx)`` as offsets
(``wy`` in -1..1, ``wx`` in ``-H..H``).

Validity. The measurement is invalid when the segment is not resident or
when ``wx`` is ``-H`` or ``+H`` (the parabola can't be fitted on the window's
edge). An invalid measurement has confidence 0.

Horizontal fit, on the winner's row: ``a_h = SAD(wy, wx-1)``,
``b_h = SAD(wy, wx)``, ``c_h = SAD(wy, wx+1)``, ``den_h = a_h + c_h - 2 b_h``
(never negative). The fraction ``fx`` is 0 when ``den_h`` is 0, else
``fx = sign(a_h - c_h) * ((16 |a_h - c_h| + den_h) / (2 den_h))`` with
integer division rounding down, which lies in -8 to +8.

Vertical fit, through all three rows at the winner's column whichever row
wins: ``a_v = SAD(-1, wx)``, ``b_v = SAD(0, wx)``, ``c_v = SAD(+1, wx)``,
``den_v = a_v + c_v - 2 b_v``. When ``den_v <= 0`` the vertical offset is the
winner's row, ``fy = 16 wy``. Otherwise
``fy = sign(a_v - c_v) * min(16, (16 |a_v - c_v| + den_v) / (2 den_v))``, so
the vertex is clamped to one row either side of the centre row.

Measured position: ``m_x = 16 (h + wx) + fx`` and ``m_y = 16 v + fy``, both
Q.4 like the state.

Axes without structure. A segment on a flat margin, or on lines that run
down the web, gives equal sums along an axis, and the lowest-index rule then
picks a winner that says nothing about the shift. Such an axis carries no
measurement:

* the horizontal axis, when no candidate right of the winner in its row has
  a higher SAD than the winner;
* the vertical axis, when ``a_v`` and ``c_v`` both equal the winner's SAD.
  This covers a flat column and two equal minima a row apart, where the
  parabola has no vertex;
* the vertical axis, when the window's top row lies above the image (row
  ``k + v - 1 < 0``, as in a run's first row from ``INIT_POS`` 0). Its zero
  words say nothing about the shift, and a fit against them would measure
  a vertex about half a row down.

A tie of two neighbouring candidates with a higher sum beyond them is a
measurement, of a vertex halfway between them (``fx`` or ``fy`` of
magnitude 8).

Confidence. Each axis is rated by its own structure, on the scale of the
horizontal curvature:

* ``conf_h = min(255, den_h >> 2)``;
* ``conf_v = min(255, max(den_v, |a_v - c_v|) >> 2)``, the vertical curvature
  or, where larger, the slope across the three rows (a vertex beyond the
  centre row, or none when ``den_v <= 0``).

An axis that carries no measurement has confidence 0. The measurement's
confidence is ``conf = min(conf_h, conf_v)`` for a valid measurement, 0
otherwise. A segment whose window holds lines that run down the web beside a
few textured pixels has a horizontal curvature in the thousands and SADs
that differ by a few tens between rows; its ``conf_v``, and so its ``conf``,
stays low, so it takes no vertical step. So does a segment in a row where
the reference has almost no vertical gradient, such as a line of text
across the middle of its letters. The measurement is *low confidence* when
it is invalid, when ``conf < CONF.threshold`` or when its vertical axis
carries no measurement.

Tracker update
--------------

The update runs per segment in order 0 to 63 and per axis with the same
arithmetic (widths per the state table). Inputs for segment ``s`` of row
``k``: the row-above state ``A`` (from the field store, or the initial-state
registers for the run's first row), the measurement, the new state ``N[s-1]``
of the left neighbour, and the parameter registers as sampled at the row's
first beat.

1. Prediction: ``pred = sat(A.pos + A.drift)``;
   ``pv = min(127, A.var + Q)`` with ``Q`` the process noise of the axis.
2. Prior. For ``s = 0``: ``prior = pred``, ``prior_v = pv``. For ``s > 0``, with
   ``g`` the left-neighbour gain (Q0.8):
   ``prior = sat(pred + ((g (N[s-1].pos - pred)) >>> 8))`` and
   ``prior_v = pv + ((g (N[s-1].var - pv)) >>> 8)``.
3. Gain. For a valid measurement on an axis that carries one, and on the
   y axis only when ``conf_v >= CONF.threshold``:
   ``R = MEAS_NOISE`` entry number ``conf_h >> 6`` on the x axis and
   ``conf >> 6`` on the y axis,
   ``S = min(255, prior_v + R)``, with ``S = 1`` when that sum is 0;
   ``RECIP(S) = min(65535, 65536 / S)`` (integer division);
   ``K = min(256, (prior_v * RECIP(S) + 128) >> 8)``, a Q0.8 gain. Otherwise
   ``K = 0``, and the axis moves by its prediction and prior alone: a
   segment whose window has no vertical gradient for a row coasts on its
   state and keeps its rows.
4. State: ``pos = sat(prior + ((K (m - prior)) >>> 8))`` and
   ``var = prior_v - ((K prior_v) >> 8)``.
5. Drift, with ``gd`` the drift gain (Q0.8):
   ``drift = sat(A.drift + ((gd ((pos - A.pos) - A.drift) + 128) >>> 8))``.
   The step is rounded, so that a small drift of either sign decays once
   the position stays; a coasting segment then keeps its place.
6. Confidence count: ``low_count = min(7, A.low_count + 1)`` for a low
   confidence measurement, else 0; ``confident`` is the opposite of low
   confidence.
7. Re-centring. The segment is re-centred when it is not resident, or when
   ``CONF.recentre_rows`` is not zero and ``low_count >= CONF.recentre_rows``.
   A *source* is a segment whose new state is ``confident`` and whose
   search window lies within the row: first word ``w0 >= 0`` and
   ``w0 + NW - 1 <= 255`` (Search window). A window that reaches past the
   row reads zero words there, so its segment may be confident while
   wrong; at the edge that the web moves towards this is the rule, not the
   exception. A re-centred segment takes, on both axes, the first of:

   * ``pos`` and ``drift`` of the nearest source to its left in this row;
   * the prediction ``sat(C.pos + C.drift)`` and ``C.drift`` of ``C``, the
     last source of the row above (not in a run's first row);
   * ``pos`` and ``drift`` of ``N[s-1]`` for ``s > 0``; for segment 0 the
     prediction of segment 1, ``sat(A1.pos + A1.drift)``, and ``A1.drift``,
     where ``A1`` is segment 1's row-above state.

   So a lost group that starts at segment 0 re-centres on the field, not on
   itself, and an edge segment's error stays its own. In every case ``var`` is the initial variance, ``low_count`` is 0
   and ``confident`` is 0, and the segment is counted in ``RECENTRED``.

Steps 2 to 4 form the recurrence: the new position and variance of segment
``s`` feed the prior of segment ``s+1`` eight cycles later.

For the run's first row the row-above state of every segment is the
initial-state register set: ``INIT_POS``, ``INIT_DRIFT``, ``INIT_VAR``,
``low_count`` 0, ``confident`` 1. These registers are sampled when the run
starts, and "initial variance" everywhere means ``INIT_VAR`` as sampled
then.

Reference stripe and fill
-------------------------

Reference row ``n`` (counted from 0 at the run's ``ref_sof`` word) is written
into bank ``n mod 8``. The stripe is described by ``base``, the lowest row
that has not been retired, and by the fill's row count. The fill may write
row ``n`` only while ``n < base + 8``.

Retirement. Once segment 63 of row ``k`` has been updated, the block knows
the rows that row ``k+1`` will need: segment ``s`` needs rows ``k + 1 + v' - 1``
upwards, where ``v'`` is the rounded prediction from its new state. Let
``anchor`` be the fourth-lowest of these over the segments whose new
``low_count`` is below 3 (confident segments, and segments low for one or
two rows, as in a row without vertical gradient). Then
``need = anchor - 1`` when any segment needs a row below ``anchor``, else
``need = anchor``; with fewer than four such segments, ``need`` is the
lowest over all segments. ``base = max(base, need)``. Rows below ``base``
are retired and their banks may be refilled. Every segment within one row
of the anchor keeps its rows, confident or not, so a rounding that splits
the segments between two rows loses none of them. Up to three segments that
fall further behind, and any number that have been low confidence for three
rows or more, do not hold the stripe back; they are not resident in a later
row and are re-centred there. Segments further down never move ``base``,
so a few segments that run ahead can't retire the others' rows.

Vertical tracking follows from this. The stripe holds three rows of search,
one row of advance for the next scan row and one bank being filled, so the
vertical spread of the shift across one row may be three rows, or two while
a segment a row behind the anchor holds the stripe. The fill
bandwidth of one word a cycle supplies 1.5 rows of 256 words per 544-cycle
row period, which bounds the steady vertical drift at half a row per row.

Run start and framing
---------------------

A RUN register write with a new run number requests a run start. The request
is held pending until the core pipeline is idle. A row, processed or
dropped, is in progress from the edge that samples its ``cam_sol`` beat
through the edge that samples its last beat. Once the request is pending,
the run starts at the first edge with no row in progress at which no row
starts and that is at least 64 cycles after the last processed row's last
beat. Then ``base`` and the fill's row count are
cleared, no row is resident, row count ``k`` restarts at 0 and the next row is
a first row. A run start never takes effect while a row is being processed.

Camera rows. A row starts with a beat that has ``cam_valid`` and ``cam_sol``
set while no row is in progress. It is processed when a run is active, no
run start is pending, the gap since the last processed row's last beat is at
least 32 cycles, and, for the run's first row, ``cam_sof`` is set. Otherwise
the row is dropped and counted in ``ROWS_DROPPED``. The gap counts the idle
cycles between a row's last beat and the next ``cam_sol`` beat, so the
shortest row period is 544 cycles. A row, processed or dropped, is exactly
the 512 beats sampled on consecutive edges from its ``cam_sol`` beat, and no
row starts inside another. In a processed row a beat with ``cam_valid`` low
is taken as zero pixels and counted in ``CAM_FRAMING``, as is a ``cam_sol`` on
a later beat of the row. A beat is counted once, even with ``cam_valid`` low
and ``cam_sol`` high. In a processed row other than the run's first, a
``cam_sof`` on the ``cam_sol`` beat is counted in ``CAM_FRAMING`` and the row
is still processed. A ``cam_sof`` on any other beat or on a dropped row is
ignored. Beats outside rows are ignored.

Reference fill. After a run start the fill discards words until a word with
``ref_sof`` arrives, and that word is word 0 of row 0. Every 256 words then
make one row. A ``ref_sol`` that is missing on word 0 or present on another
word is counted in ``REF_FRAMING`` and does not change the count. A word with
``ref_sof`` that arrives while a run is filling belongs to the next run: the
fill keeps it in its input buffer and accepts nothing more until the next
run start, which makes it word 0 of row 0. The fill accepts nothing when no
run is active.

The first row's predictions need rows ``v0 - 1`` to ``v0 + 1`` with
``v0 = (INIT_POS.y + INIT_DRIFT.y + 8) >>> 4``. The camera's first row may come
only once the fill has delivered them, which at one word a cycle takes
``256 (v0 + 2) + 4`` cycles from the ``ref_sof`` word (516 cycles for
``v0 = 0``). A row that comes earlier is processed, and the segments whose
rows are missing are flagged not resident.

The stripe starts at ``base = 0``, and the fill can deliver row 8 only
after the first retirement. In the model, at the steady limit of half a row
per row, the first rows find all their rows for ``v0`` up to 4. A run that
starts at ``v0 = 6`` has segments flagged not resident until the stripe
catches up, so software should start a run with ``v0`` of 4 or less. Their
number depends on the scene. The counts of one textured scene of the model,
53, 29 and 24 segments in rows 1 to 3, are an example only.

Dewarp
------

The shift of scan pixel ``x = 32 s + u`` is piecewise linear between segment
centres, per axis, from the new states ``N``:

* ``u < 16``: ``shift = N[s-1] + (((N[s] - N[s-1]) (u + 16) + 16) >>> 5)``,
  and ``N[s]`` for ``s = 0``;
* ``u >= 16``: ``shift = N[s] + (((N[s+1] - N[s]) (u - 16) + 16) >>> 5)``,
  and ``N[s]`` for ``s = 63``.

The shift is clamped to segment ``s``'s window. Horizontally
``X = 16 x + shift_x`` is clamped to ``128 w0`` to ``128 w0 + 16 (8 NW - 1) - 1``;
the left column is ``X >> 4`` and ``fx = X & 15``. Vertically
``dy = shift_y - 16 v`` is clamped to -16 to +15; the top window row is
``(dy >>> 4) + 1`` (0 or 1) and ``fy = dy & 15``. With ``P00``, ``P01`` the two
columns of the top row and ``P10``, ``P11`` those of the row below:

``ref = (((16 - fx) P00 + fx P01) (16 - fy) + ((16 - fx) P10 + fx P11) fy + 128) >> 8``

Output words
------------

The aligned word of beat ``b`` carries the four scan pixels of the beat in
bits 31:0 and their four reference pixels in bits 63:32. It is presented so
that it is sampled at the ``L``-th edge after the beat was sampled, with
``align_sol`` on beat 0. The segment word of segment ``s`` is presented with
the aligned word of the segment's first beat.

.. list-table:: Segment word
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - new ``pos_x``
   * - 23:12
     - new ``pos_y``
   * - 24
     - not resident
   * - 25
     - low confidence
   * - 26
     - re-centred
   * - 27
     - row-above word was uncorrectable
   * - 28
     - row-above word was corrected
   * - 31:29
     - ``conf`` bits 7:5

Field store and SEC-DED
-----------------------

The field store keeps one 64-bit code word per segment in a
``RM_IHPSG13_1P_64x64_c2_bm_bist``: data bits 56:0 as above and seven check
bits in 63:57 of a (64,57) Hsiao code, following the recommendation of
SEC-DED coding for memory arrays in the dissertation abstract *Single-event
upsets in cache memory* (its section on redundancy in cache memory). Every
row reads every word once and writes it once, so every word is rewritten
each row and no scrubber is needed.

A single-bit error is corrected and counted in ``ECC_CORRECTED``. A double
error is counted in ``ECC_UNCORRECTABLE``, and the word is replaced by the
decoded row-above word of the left neighbour (segment 1 for segment 0) with
both variances set to the initial variance, even when that word was itself
uncorrectable, in which case its data bits are taken as read. The segment
word flags both cases. Words are counted at their segment's update in the
row that uses them (the interface specification, Register port, gives the
cycle), so the first row of a run, which takes the initial state, counts
nothing.

Error injection. ``INJECT_CTRL`` arms an injection for one segment; the next
write of that segment's word XORs ``INJECT_HI:INJECT_LO`` into the code word
and clears the arm bit. The mask is taken as it stands at that write.

Cycle plan
----------

Cycles count from the edge that samples beat 0 of segment ``s`` of the row
(cycle ``8 s``). "At cycle ``t``" means the value is held in a register
during cycle ``t``, loaded at edge ``t``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - field store read of segment ``s`` (address at the pins)
     - ``8 s - 12``; segments 0 and 1 of the next row at ``516`` and ``524``
       of the current row
   * - prediction of ``s`` ready (``h``, ``v``)
     - by ``8 s - 1``; held from the previous row's tail for segments 0 and 1
   * - window fetch of ``s``, residency check
     - check at ``8 s``; bank addresses at the pins ``8 s + 1`` to ``8 s + NW``
   * - window word ``i`` written to the store
     - ``8 s + 5 + i``
   * - SAD accumulation
     - ``8 s + 7`` to ``8 s + 16``
   * - measurement ready
     - ``8 s + 25``
   * - tracker update (recurrence, eight cycles)
     - ``8 s + 25`` to ``8 s + 32``; new state at ``8 s + 33``
   * - field store write of ``s``
     - ``8 s + 35``
   * - retirement (``base`` update)
     - cycle 539 of the row (the row sum is formed in cycle 537, from the
       places stored at the end of segment 63's update)
   * - aligned word of beat ``b`` on the ports
     - ``b + L - 1``, sampled downstream at edge ``b + L`` (``L = 44``)
   * - segment word of ``s`` on the ports
     - ``8 s + L - 1``

Field-store reads fall on cycles 4 mod 8 and writes on cycles 3 mod 8, so they
never meet. The last write of a row is at cycle 539, and the next row's first
timed read (segment 2) is at its cycle 4, at least 544 + 4 cycles after the
previous row's beat 0 for any legal gap. The window fetch of segment 0 is
timed from its own ``cam_sol`` beat and uses the rows resident at that cycle,
so a late reference row that completes in the line gap is still used.

The fill writes a bank only while its row is not resident, and the fetch
reads only resident rows, so one bank never sees a read and a write together.

Size
----

The requirements give about 31,000 placed cells. The block misses that
figure by about three times at W = 7, the smallest width they accept: the
flow synthesizes 60,015 logic cells (607e649), and its layout of 8607aca
places 95,097 cells, fill cells left out (1,344 of them the diodes at the
SRAMs; see Antennas). The size follows from the architecture.
Every segment keeps its three window rows in flip-flops and computes all
3 x W SADs in one pass, so the window store and the SAD array alone come to
28,338 cells and 9,695 flip-flops in the table below. Scan, tie cells and
repair add the rest of the placed instances. Meeting the figure would take
a smaller architecture, such as SRAM window rows or a SAD array shared over
several cycles, which would be a new plan. The core is sized from what W = 7
synthesizes, and nothing is added or removed to meet a cell count.

Each unit is counted in a hierarchical Yosys mapping of the RTL at 9b82e79.
It starts from the flow's canonical RTLIL, in which every array is already
mapped to flip-flops one element a word, and maps to the typical-corner
library with the flow's dont-use cells excluded and without a delay target::

   hierarchy -top huallaga_reg
   memory -nowiden
   synth -top huallaga_reg
   dfflibmap -liberty sg13g2_stdcell_typ_1p20V_25C.lib
   abc -liberty sg13g2_stdcell_typ_1p20V_25C.lib
   stat -liberty sg13g2_stdcell_typ_1p20V_25C.lib

The counts are standard cells before scan insertion, tie cells and buffering.
The SRAMs are left out, so a unit with an SRAM counts only the logic around
it. The 65 clock gates are in the cells.

.. list-table:: Units at W = 7 (hierarchical mapping of 9b82e79, typical corner)
   :header-rows: 1

   * - Unit
     - Contents
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_cam_in``
     - camera input registers, row framing, run start
     - 299
     - 99
     - 6,849
   * - ``u_ref_fill``
     - fill input buffer, row and word counters, stripe base
     - 620
     - 128
     - 11,437
   * - ``u_bank_array``
     - pin registers and row select of the eight banks
     - 1,932
     - 870
     - 55,003
   * - ``u_window_fetch``
     - residency check and bank read requests
     - 834
     - 143
     - 13,640
   * - ``u_window_store``
     - gated window stages and the dewarp read port
     - 13,684
     - 7,359
     - 425,697
   * - ``u_sad_array``
     - SADs of the 3 x W candidates
     - 14,654
     - 2,336
     - 243,601
   * - ``u_peak_fit``
     - argmin, sub-pixel fit, confidence
     - 4,363
     - 830
     - 75,197
   * - ``u_tracker``
     - prediction, Kalman update, drift, retirement
     - 6,099
     - 940
     - 99,524
   * - ``u_field_store``
     - SEC-DED encode and decode, error counts
     - 1,456
     - 287
     - 26,497
   * - ``u_dewarp``
     - piecewise-linear shift, bilinear resampling
     - 5,059
     - 509
     - 75,616
   * - ``u_scan_delay``
     - addressing of the scan delay line
     - 115
     - 81
     - 4,316
   * - ``u_out_stream``
     - port registers of both output streams
     - 197
     - 99
     - 5,855
   * - ``u_regs``
     - core side of the crossing, register file, counters
     - 1,311
     - 449
     - 30,660
   * - ``u_reg_port``
     - ``reg_clk`` handshake
     - 88
     - 78
     - 3,948
   * - ``u_core_reset``, ``u_port_reset``
     - reset synchronizers
     - 6
     - 4
     - 232
   * - total
     -
     - 50,717
     - 14,212
     - 1,078,074

The flow synthesizes the block flat, on the slow-corner library and with
ABC's delay target of 7.407 ns. For 9b82e79 its report counts 114,314
standard cells. Of these, 55,390 are ABC's buffers, which the floorplan step
removes, and 2 are tie cells, which leaves 58,922 logic cells and 14,137
flip-flops. The per-unit sum is 8,205 cells under that figure, and the two
are not expected to agree. A flat mapping with the commands above gives
49,180 cells and 14,137 flip-flops. Keeping the hierarchy therefore costs
1,537 cells, 75 of them flip-flops, since constants and duplicate registers
can't be merged across unit boundaries. The flow's own script, which maps
for delay on the slow library, adds 9,742 cells. The clean run of 5765062, whose SAD array
had the earlier row select, came to 58,829 logic cells and 14,030 flip-flops.

The limits carry the requirements' 31,000 cells. The size check of sign-off
allows 1.5 times that, 46,500 cells without buffers and ties, so it fails on
the flow's 59,670 (0b5ed82). The miss stands in ``signoff/pending`` for both levels,
and the block is not signed off while it does.

Placement adds a tie cell for every constant pin and a buffer at every port.
In the clean run of 5765062 the floorplan step inserted 15,150 tie cells,
and the 8 on the ``scan_out`` ports later gave way to the chains' buffers.
Of the 15,142 left, 13,031 hold the reset pins of scan flip-flops that have
no reset. The other 2,111 hold SRAM inputs (bit masks, delay selects, the
tied-off BIST inputs and the scan delay's unused write port) and five
constant flip-flop inputs. That run placed 74,268 cells at global placement
and 82,445 after repair, and its final database held 97,809 instances
without the fill cells.

Placement's repair to the slew limit builds the signal nets of more than
300 pins as buffer trees before anything else (``flow/place_trees.tcl``):
the scan-enable net from its port buffer (14,146 pins), the reset net
behind its scan-mode multiplexer (1,083) and one multiplexer select (388).
The repair would reach them last, since it walks the drivers from the
outputs back, and until then each flip-flop that it sized up made it
estimate the scan-enable net again; on the placement of 8fce3a6 the repair
took 1,952 s that way and 269 s with the trees built first, at equal HPWL
and area (``runs/2026-12-26-placement-repair-time.rst``).

Tie cells are shared among nearby pins only if band density or routing
needs the room. Band density on the final database of 5765062 was 61.58%
against the ceiling of 70%, so they are not shared.

Floorplan
---------

The block is a rectangle of aspect ratio 1.3 (width over height). The core
is sized from the synthesized netlist, with scan flip-flops and tie cells
counted, for 56% utilization at global placement, where utilization is
standard-cell area plus macro area over core area, measured before the clock
tree and timing repair.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (banks)
     - 8
     - 784.48 x 118.78
     - 745,444
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (field store)
     - 1
     - 784.48 x 64.36
     - 50,489
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (scan delay)
     - 1
     - 702.83 x 136.97
     - 96,267

The floorplan step takes the placed area from the synthesized netlist. In
the clean run of 5765062 that was 1,403,515 um2 of cells (logic 1,102,535,
the scan flip-flops' extra 203,648, ties 95,162 and port buffers 2,170) and
892,200 um2 of macros. The core is then ``(1.404 + 0.892) / 0.56 = 4.10``
mm2, which at 1.3:1 is 2,307.36 um by 1,776.60 um, and the die with its
margins is 2,327.52 um by 1,799.28 um (4.19 mm2). That outline is now
frozen, since the limits hold the die area to at most 4,190,000 um2. The
floorplan step keeps the core at 2,307.36 um by 1,776.60 um and only
reports the utilization that the netlist gives, and it stops above 60%.
For 9b82e79 the netlist counts 1,410,988 um2 of cells, which is 56.2% of
that core, where sizing from the area would have given a die 0.3% over the
goal. The sizes of each run are recorded with it.

The banks stand in two columns of four, 784.48 um wide each, with a spine of
about 200 um between them, so the macro block is 1,769 um wide. Banks 0 to 3
are placed R0 with their pins down and banks 4 to 7 MX with their pins up.
Facing pairs share a channel of about 110 um: banks 0 and 4 (left) and 1 and
5 (right) face across channel C1, banks 2 and 6 and 3 and 7 across channel C2.
Backs abut with a 10 um halo. A column is then
``4 x 118.78 + 2 x 110 + 2 x 10 = 715`` um of banks and channels. The field
store closes the left column and the scan delay the right one, R0 with pins
down, facing the logic band below. In the clean run of 5765062 that made the
macro block 862 um tall and left a logic band of 909 um under it.

Facing banks hold rows four apart, so the three rows of a window always come
from three different pairs. Each channel holds its two pairs' read-data
registers, the first bank-mux level (an AND-OR per bit, exact because a pair
never delivers two words at once), the address registers and the fill
fan-out. The spine carries the fill data down, C1's two pair words to C2,
and the three selected row words to the window store at its foot. That is
about 230 vertical nets per section against about 800 Metal2 and Metal4
tracks.

The logic band runs west to east in data-flow order: camera input, SAD array
beside the window store, peak fit, tracker under the field store, dewarp and
output under the scan delay. The side strips beside the macro block take the
camera input, the register port and the register file. The channels and the
spine get partial placement blockages, and the macro halos keep cells off
the SRAM pin edges. The band's own density is reported at every placement,
with a ceiling of about 70% after the clock tree.

Pins: the camera, ``clk`` and ``rst_n`` on the west edge, the reference fill
on the north edge, both output streams on the east edge, and the register
port, ``reg_clk``, ``reg_rst_n`` and the test ports on the south edge. West
and east pins are on Metal3, north and south pins on Metal2.

Clocking
--------

``clk`` drives about 14,000 flip-flops and all ten SRAMs. ``reg_clk`` drives
only the register port's own side. The two clocks are asynchronous. Every
signal between them passes a two-flop synchronizer (the request and
acknowledge levels) or is held stable while the other side samples it (the
address, write-data and read-data holding registers). Each crossing is
bounded in the constraints by a maximum delay of one ``clk`` period.

The SRAM address, data and enable pins need about 1.0 ns of hold at the slow
corner and 0.4 ns at the fast one. The SRAM clock pins are therefore clocked
about 0.8 ns ahead of the flip-flops at the slow corner, so that the
registers at the pins meet hold by their own clock-to-output. The read path
gains the same time: 5.3 ns clock-to-output plus 0.8 ns advance leaves about
2 ns for the register at the pins.

The tree is built from the floorplan in three parts:

- The ``clk`` pin sits on the west edge halfway up the flip-flops (between
  the 2nd and 98th percentile of their heights), and a root buffer beside it
  drives a trunk east along the pin's row.
- The sinks are split by region, each about 300 um on a side: the band in
  eight columns and four rows, each side strip and the spine in three, and
  each half of a channel in three.
  Each region has one tap for its ungated flip-flops and one tap for every
  group of up to eight clock gates within 400 um, which drives the gates
  directly. Below a flip-flop tap, and below the root buffer beside each
  clock gate, the flip-flops are grouped into leaves (``sg13g2_buf_8``) of
  up to eight within 100 um, and the leaves into groups of up to eight,
  level by level (``sg13g2_buf_16``), so that every flip-flop of a tap or
  gate sits at the same depth. The stock tree builder builds ``reg_clk``
  alone.
- Each region takes one branch from the nearest trunk stage to the centre of
  its taps, where fan buffers of up to eight loads spread to the taps. The
  SRAM clock pins of each macro column are fed from a column buffer on the
  spine's edge by branches of equal stage count, and the column buffer takes
  its own branch from the trunk.

Trunk, branches and fans have a buffer (``sg13g2_buf_16``) at least every
400 um. At the slow corner such a stage costs about 0.14 ns on 200 um of
wire and 0.18 ns on 400 um. The farthest region lies about 2.7 mm from the
pin, so 200 um stages would spend 1.9 ns in the trunk alone, and the
insertion delay would exceed that of the first tree.

A delay run of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` in front of every tap,
clock gate and SRAM column buffer balances the tree. Each run makes up what
its point lacks against the latest point without a run, measured at the slow
corner on the placement estimate with the wire values of Metal3 to Metal5,
and the SRAM columns aim at the advance ahead of that point. Trunk, branch, fan and SRAM nets carry a routing rule
of double spacing, and every clock net that drives buffers is routed on
Metal3 to Metal5, so that the routed tree keeps the delays that it was
balanced with.

A run changes in whole stages of about 125 to 145 ps, so below 0.75 ns its
span leaves gaps of up to 0.1 ns, and the leaves of one group differ by their
wire. A trim then sizes the cells that serve one group alone: the root of
each group (the buffer below a clock gate, or a flip-flop tap) among
``sg13g2_buf_2`` to ``sg13g2_buf_16``, then every leaf among ``sg13g2_buf_4``
to ``sg13g2_buf_16``. Each takes the size that brings its flip-flops' mean
arrival closest to a common target, the midpoint of what the groups can
reach, and no size may raise a flip-flop's clock pin slew above 0.24 ns at
the slow corner. A second trim on the global-route estimate was tried and is
not in the flow: it took the spread after global route from 0.170 to
0.158 ns, but routed and extracted the skew grew from 151 to 215 ps, since
the groups that it slowed or sped up on the global-route estimate did not
keep those delays in detailed routing
(``runs/2026-12-26-global-route-trim.rst``).

The tree keeps to the kit's fanout limit of 8, and skew among the flip-flops at
the slow corner is planned at 150 ps or less. Clock gates
(``sg13g2_slgcp_1`` behind ``hreg_clock_gate``) gate the window store's stages,
the SAD accumulators, the tracker's state and the register file.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
two-flop synchronizers in their own domains. Every control register resets
asynchronously, so the pipeline itself needs only the synchronizer's two
cycles. The register handshake sets the longer minimum for ``rst_n``. When
the core is reset just after it raised its acknowledge, the register side
may still catch that acknowledge and must then withdraw its request before
the core leaves reset, or the core performs the access again although
``reg_ack`` rose. The core samples the request no earlier than the reset
length plus two ``clk`` cycles after the reset asserted, and the register
side withdraws within two ``reg_clk`` cycles (40 ns) plus a clock-to-output.
Four ``clk`` cycles (29.6 ns, plus 14.8 ns) leave only about 4 ns, so the
minimum for ``rst_n`` is six ``clk`` cycles (44.4 ns, plus 14.8 ns).
``reg_rst_n`` needs four ``reg_clk`` cycles: the core side sees the request
fall through its synchronizer within three ``clk`` cycles.

The register side owns the handshake. It latches the synchronized
acknowledge, raises ``reg_ack`` and withdraws its internal request at once,
and drops ``reg_ack`` only after ``reg_req`` has fallen. An access that the
core acknowledged is therefore never repeated by a core reset. The address,
write-data and read-data holding registers have no reset, so a reset of
either side can't change the data that the other side is sampling.

Design for test
---------------

The block is full scan with eight chains. Chains 0 to 6 hold the ``clk``
flip-flops, 1,992 or 1,993 each in the clean run of 5765062, and chain 7
the 80 ``reg_clk`` ones, so no chain mixes clocks. No chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL with ``scan_out`` tied low, and
the flow replaces the flip-flops by scan flip-flops and stitches the chains by
location. Each ``scan_out`` leaves through an AND with ``scan_en``, so that
the port stays low in functional mode as in the RTL, whatever the reset state
of the chain's last flip-flop. In
``test_mode`` every clock gate is enabled and the reset synchronizers pass
their pins straight through. The SRAMs' BIST inputs are tied off and
``A_DLY`` and ``B_DLY`` are tied high. In the ``shift`` mode both clocks run
at 25 MHz.

Power grid
----------

The grid has Metal1 rails under the cell rows, horizontal Metal5 stripes and
vertical TopMetal1 stripes over the whole core, macros included. The Metal5
stripes cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and connect to them. TopMetal2 is left to the chip, whose
TopMetal2 straps cross the block's TopMetal1 stripes every 151.2 um. These
crossings are the block's supply points, and the static IR drop at them is
held to 3% per rail. Signals route on Metal1 to Metal5.

Antennas
--------

The kit's antenna rules count the gates and the metal inside each SRAM. The
router's antenna check sees an SRAM only through its abstract, and the kit's
antenna deck takes a gate as protected once a diode or driver joins its net on
any metal. A net into an SRAM pin that climbs to Metal4 or Metal5 before it
meets its driver can therefore break the rules in the GDS while both of those
checks pass. Before global routing, the flow places an ``sg13g2_antennanp``
diode beside every SRAM input that logic drives, just outside the hard
keep-out along the pin edge, and beside every gate input that an SRAM output
drives (``flow/macro_diodes.tcl``). The router then joins each such gate to a
diode on the lowest metal, whichever way the net is routed. An SRAM input held
by a tie cell gets none: its driver is the tie cell beside the pin, joined on
Metal1. The router's own antenna repair still runs after detailed routing.

``make antenna`` measures the final GDS of a level with a strict reading of
the kit's deck (``scripts/antenna_check.py``): a diode or driver protects a
gate only from the metal that joins it, and the limit of 200 without a diode
applies throughout. Under that reading a ratio up to 220 may stand; any
ratio above 220, or a marker of another antenna rule, fails. ``make signoff`` runs it on both levels.
