import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import huallaga_model as hm  # noqa: E402


# RECIPROCAL AND GAIN
@pytest.mark.parametrize("divisor, expected", [(1, 65535), (2, 32768), (3, 21845), (68, 963), (255, 257)])
def test_reciprocal(divisor, expected):
    assert hm.reciprocal(divisor) == expected


def test_gain_rounds_and_clamps():
    # 66 * 963 = 63558, plus 128, over 256 is 248.77
    assert hm.gain_from_variance(66, 2) == 248
    # a zero sum is taken as 1, and the gain clamps at 1.0
    assert hm.gain_from_variance(0, 0) == 0
    assert hm.gain_from_variance(127, 0) == 256


# PARABOLA FITS
def test_horizontal_fraction():
    # vertex at 40 / (2 * 80) = 0.25 pixel
    assert hm.horizontal_fraction(100, 40, 60) == (4, 80)
    # 0.3 pixel is 4.8 sixteenths, rounded to 5, and the mirror case
    assert hm.horizontal_fraction(50, 10, 20) == (5, 50)
    assert hm.horizontal_fraction(20, 10, 50) == (-5, 50)
    assert hm.horizontal_fraction(30, 30, 30) == (0, 0)


def test_vertical_fraction_clamps_to_one_row():
    # (16 * 90 + 30) / 60 = 24 sixteenths, clamped to one row
    assert hm.vertical_fraction(100, 40, 10, 0) == 16
    assert hm.vertical_fraction(10, 40, 100, 0) == -16
    assert hm.vertical_fraction(60, 50, 80, 1) == -4
    # a flat or inverted curve keeps the winner's row
    assert hm.vertical_fraction(10, 50, 10, 1) == 16
    assert hm.vertical_fraction(40, 40, 40, -1) == -16


def test_measurement_on_edge_is_invalid():
    width = 9
    scores = [[500] * width, [90, 80, 70, 60, 50, 40, 30, 20, 10], [500] * width]
    measurement = hm.measure(scores, True, 3, 1, width)
    assert not measurement.valid and measurement.conf == 0
    scores[1] = [90, 80, 70, 60, 20, 40, 60, 80, 100]
    measurement = hm.measure(scores, True, 3, 1, width)
    assert measurement.valid
    assert (measurement.winner_x, measurement.winner_y) == (0, 0)
    assert measurement.conf == 15                # (60 + 40 - 40) >> 2
    assert measurement.m_x == 16 * 3 + 3         # (16 * 20 + 60) / 120 = 3
    assert measurement.m_y == 16 * 1 + 0


def test_flat_axes_carry_no_measurement():
    width = 7
    params = hm.RowParameters.from_registers(hm.RESET_VALUES)
    above = hm.SegmentState(pos_x=5, drift_x=0, var_x=64, pos_y=3, drift_y=0, var_y=64)

    # a grey margin at the left edge of the image: every row ties, and the
    # row is flat right of the winner
    margin = [600, 400, 200, 0, 0, 0, 0]
    measurement = hm.measure([margin, list(margin), list(margin)], True, 0, 0, width)
    assert measurement.valid and (measurement.winner_x, measurement.winner_y) == (0, -1)
    assert not measurement.measured_x and not measurement.measured_y
    assert measurement.conf == 0
    state = hm.tracker_step(above, None, measurement, True, params)
    assert (state.pos_x, state.pos_y) == (5, 3)
    assert state.var_x > above.var_x and state.var_y > above.var_y

    # vertical lines: the columns are flat, the rows have structure
    lines = [900, 500, 100, 300, 700, 800, 900]
    measurement = hm.measure([lines, list(lines), list(lines)], True, 0, 0, width)
    assert measurement.measured_x and not measurement.measured_y
    assert measurement.conf_x == 150             # (500 + 300 - 200) >> 2
    assert measurement.conf_y == 0 and measurement.conf == 0
    state = hm.tracker_step(above, None, measurement, True, params)
    assert state.pos_x != 5 and state.pos_y == 3

    # two equal minima a row apart give no vertex
    measurement = hm.measure([lines, [v + 50 for v in lines], list(lines)], True, 0, 0, width)
    assert measurement.winner_y == -1 and not measurement.measured_y


def test_vertical_confidence_rates_the_vertical_axis():
    width = 7
    params = hm.RowParameters.from_registers(hm.RESET_VALUES)

    # lines beside a few textured pixels: the rows differ by a few tens while
    # the horizontal curvature is in the thousands
    row = [4000, 2500, 1300, 830, 1700, 2600, 3900]
    scores = [row, [v + 25 for v in row], [v + 25 for v in row]]
    measurement = hm.measure(scores, True, 0, 0, width)
    assert measurement.winner_y == -1 and measurement.measured_y
    assert measurement.m_y == -16                # no vertex: the winner's row
    assert measurement.conf_x == 255 and measurement.conf_y == 6   # max(-25, 25) >> 2
    assert measurement.conf == 6 and measurement.conf < params.threshold

    # a clear vertex: the curvature rates the axis
    scores = [[v + 400 for v in row], row, [v + 300 for v in row]]
    measurement = hm.measure(scores, True, 0, 0, width)
    assert measurement.conf_y == 175             # (400 + 300) >> 2

    # a steady slope with the vertex beyond the window: the slope rates it
    scores = [row, [v + 400 for v in row], [v + 800 for v in row]]
    measurement = hm.measure(scores, True, 0, 0, width)
    assert measurement.m_y == -16 and measurement.conf_y == 200    # 800 >> 2

    # a window whose top row lies above the image measures no vertical shift
    scores = [[v + 2000 for v in row], row, list(row)]
    measurement = hm.measure(scores, True, 0, 0, width, above_image=True)
    assert measurement.measured_x and not measurement.measured_y
    assert measurement.conf == 0


def test_tie_with_structure_is_half_a_step():
    width = 7
    row = [900, 500, 100, 100, 700, 800, 900]
    scores = [[v + 300 for v in row], row, [v + 200 for v in row]]
    measurement = hm.measure(scores, True, 0, 0, width)
    assert measurement.measured_x and measurement.measured_y
    assert measurement.m_x == -16 + 8
    scores = [[v + 300 for v in row], row, list(row)]
    measurement = hm.measure(scores, True, 0, 0, width)
    assert measurement.measured_y and measurement.m_y == 8


# TRACKER STEP
def test_axis_update_segment_zero():
    table = (0x10, 0x08, 0x04, 0x02)
    position, drift, variance = hm.axis_update(100, 8, 64, None, 120, True, 255, 64, 64, 2, table, 8)
    # pred 108, prior var 66, K 248: 108 + (248 * 12 >> 8) = 119
    # drift 8 + ((64 * (19 - 8) + 128) >> 8) = 11
    assert (position, drift, variance) == (119, 11, 3)


def test_axis_update_left_neighbour_and_floor():
    table = (0x10, 0x08, 0x04, 0x02)
    # prior 108 + (64 * 22 >> 8) = 113, prior var 66 + (64 * -56 >> 8) = 52
    position, drift, variance = hm.axis_update(100, 8, 64, (130, 10), 0, False, 0, 64, 64, 2, table, 8)
    assert (position, variance) == (113, 52)
    assert drift == 8 + ((64 * (13 - 8) + 128) >> 8)
    # an arithmetic shift rounds a negative product down
    position, _, _ = hm.axis_update(0, 0, 64, (-3, 64), 0, False, 0, 64, 64, 2, table, 8)
    assert position == -1


def test_axis_update_saturates():
    table = (0x10, 0x08, 0x04, 0x02)
    position, drift, _ = hm.axis_update(2040, 100, 10, None, 0, False, 0, 64, 255, 2, table, 8)
    assert position == 2047
    assert drift == 100 + ((255 * ((2047 - 2040) - 100) + 128) >> 8)
    _, drift, _ = hm.axis_update(-2000, -30, 10, None, -2048, True, 255, 64, 255, 2, table, 6)
    assert drift == -32


def test_small_drift_decays_while_the_position_stays():
    table = (0, 0, 0, 0)
    # A drift of -2/16 row with the position held at 0 by its measurement
    # (gain 256): the rounded step is (64 * 2 + 128) >> 8 = 1, where a floor
    # would give 0 and keep the drift.
    _, drift, _ = hm.axis_update(0, -2, 127, None, 0, True, 255, 0, 64, 0, table, 6)
    assert drift == -1
    _, drift, _ = hm.axis_update(0, 3, 127, None, 0, True, 255, 0, 64, 0, table, 6)
    assert drift == 2


def test_vertical_axis_coasts_below_the_threshold():
    params = hm.RowParameters.from_registers(hm.RESET_VALUES)
    above = hm.SegmentState(pos_y=8, var_y=32)
    weak = hm.Measurement(True, 15, 0, -16, 0, -1, True, True, 200, 15)
    state = hm.tracker_step(above, None, weak, True, params)
    assert state.pos_y == 8
    firm = hm.Measurement(True, 16, 0, -16, 0, -1, True, True, 200, 16)
    state = hm.tracker_step(above, None, firm, False, params)
    assert state.pos_y < 0


def test_stripe_need():
    level = hm.SegmentState(pos_y=0, confident=0)
    away = hm.SegmentState(pos_y=-32, confident=1)
    # All level: next row 11 needs rows 10 to 12.
    assert hm.stripe_need(11, [level] * 64) == 10
    # Three segments two rows up, confident or not, hold the stripe one row
    # below the anchor (the fourth-lowest need), not two; four hold it.
    assert hm.stripe_need(11, [away] * 3 + [level] * 61) == 9
    assert hm.stripe_need(11, [away.copy(confident=0)] * 3 + [level] * 61) == 9
    assert hm.stripe_need(11, [away] * 4 + [level] * 60) == 8
    # Segments low for three rows or more don't count toward the anchor.
    assert hm.stripe_need(11, [away.copy(confident=0, low_count=3)] * 8 + [level] * 56) == 9
    assert hm.stripe_need(11, [away.copy(confident=0, low_count=2)] * 8 + [level] * 56) == 8
    # One segment a row up holds it; segments further down never move it.
    assert hm.stripe_need(11, [level.copy(pos_y=-16)] + [level] * 63) == 9
    assert hm.stripe_need(11, [level.copy(pos_y=64, confident=1)] * 60 + [level] * 4) == 10
    # With fewer than four counted segments, the lowest need of all.
    assert hm.stripe_need(11, [away.copy(low_count=7)] + [level.copy(low_count=7)] * 60 + [level] * 3) == 8


def test_recentre_source():
    near = hm.SegmentState(pos_x=5, drift_x=1, pos_y=-3, drift_y=2, confident=1)
    above = hm.SegmentState(pos_x=40, drift_x=4, pos_y=20, drift_y=-5, confident=1)
    left = hm.SegmentState(pos_x=7, drift_x=0, pos_y=9, drift_y=0)
    one = hm.SegmentState(pos_x=-10, drift_x=2, pos_y=30, drift_y=1)
    # the nearest confident segment to the left in this row, as it stands
    assert hm.recentre_source(near, above, left, one) == (5, 1, -3, 2)
    # else the row above's last confident segment, predicted
    assert hm.recentre_source(None, above, left, one) == (44, 4, 15, -5)
    # else the left neighbour, and for segment 0 segment 1's prediction
    assert hm.recentre_source(None, None, left, one) == (7, 0, 9, 0)
    assert hm.recentre_source(None, None, None, one) == (-8, 2, 31, 1)


# STATE WORD
def test_state_word_layout():
    state = hm.SegmentState(pos_x=-1, drift_x=0, var_x=0, pos_y=0, drift_y=0, var_y=0, low_count=0, confident=1)
    assert state.pack() == 0xFFF | 1 << 55
    state = hm.SegmentState(pos_x=5, drift_x=-2, var_x=64, pos_y=-40, drift_y=-32, var_y=127, low_count=7, confident=0)
    assert hm.SegmentState.unpack(state.pack()) == state
    assert state.pack() >> 56 == 0


# DEWARP
def test_bilinear():
    # a quarter across and half down between rows of 100..200 and 50..150
    assert hm.bilinear(100, 200, 50, 150, 4, 8) == 100
    assert hm.bilinear(255, 255, 255, 255, 15, 15) == 255
    assert hm.bilinear(0, 16, 0, 16, 8, 0) == 8


def test_interpolated_shift():
    states = [hm.SegmentState(pos_x=0), hm.SegmentState(pos_x=32), hm.SegmentState(pos_x=-32)]
    states += [hm.SegmentState()] * (hm.SEGMENTS - 3)
    assert hm.interpolated_shift(states, 1, 0, "pos_x") == 16
    assert hm.interpolated_shift(states, 1, 16, "pos_x") == 32
    # 32 + ((-64 * 15 + 16) >> 5) = 32 - 30
    assert hm.interpolated_shift(states, 1, 31, "pos_x") == 2
    assert hm.interpolated_shift(states, 0, 5, "pos_x") == 0
    # half a sixteenth rounds up
    states[1] = hm.SegmentState(pos_x=1)
    assert hm.interpolated_shift(states, 1, 0, "pos_x") == 1


def test_dewarp_pixel_clamps_to_window():
    words = 6
    window = [[10 * (row + 1)] * (8 * words) for row in range(3)]
    window[1] = list(range(8 * words))
    # pixel 40 with a shift of 2.5 pixels reads local pixels 2 and 3 of row 1
    assert hm.dewarp_pixel(window, 5, 0, words, 40, 40, 0) == 3
    # far right clamps to the last pair of columns, 15/16 of the way across
    assert hm.dewarp_pixel(window, 5, 0, words, 40, 4000, 0) == (46 * 1 + 47 * 15 + 8) >> 4
    # half a row down blends rows 1 and 2
    assert hm.dewarp_pixel(window, 5, 1, words, 40, 0, 16 + 8) == (0 * 8 + 30 * 8 + 8) >> 4


# INJECTION
def test_injection_control_write_at_the_injected_write():
    # Segment 5 is armed, and INJECT_CTRL = 0x13C is performed at the edge of
    # segment 5's field-store write in the run's first row. Segment 5 takes
    # the flip, and segment 60 stays armed for its own write later in the row.
    start = 200
    meeting = start + 8 * 5 + hm.STORE_WRITE_CYCLE
    camera = [(0, 0, 0, 0)] * start + [(1, int(beat == 0), int(beat == 0), 0) for beat in range(hm.ROW_BEATS)]
    accesses = [
        hm.Access(0, True, hm.REG_INJECT_LO, 1, performs=[10]),
        hm.Access(0, True, hm.REG_INJECT_CTRL, 0x105, performs=[20]),
        hm.Access(0, True, hm.REG_RUN, 1, performs=[30]),
        hm.Access(0, True, hm.REG_INJECT_CTRL, 0x13C, performs=[meeting]),
        hm.Access(0, False, hm.REG_INJECT_CTRL, performs=[meeting + 1]),
        hm.Access(0, False, hm.REG_INJECT_CTRL, performs=[start + 700]),
    ]
    block = hm.Block(hm.Stimulus(camera, [], accesses, end=start + 800), width=7)
    results = block.run()
    assert block.store[5][1] == 1
    assert results.reads[4] == 0x13C
    assert block.store[60][1] == 1
    assert results.reads[5] == 0x03C
