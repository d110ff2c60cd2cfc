import dataclasses

# GEOMETRY AND TIMING
ROW_PIXELS = 2048
ROW_BEATS = 512
ROW_WORDS = 256
SEGMENT_PIXELS = 32
SEGMENT_BEATS = 8
SEGMENTS = 64
LATENCY = 44
MIN_LINE_GAP = 32
RUN_START_IDLE = 64
RETIRE_CYCLE = 539
RESIDENCY_DELAY = 2
STRIPE_ROWS = 8
STORE_WRITE_CYCLE = 35
UPDATE_COUNT_CYCLE = 33
NEXT_ROW_READ_CYCLES = (516, 524)

# STATE FIELD WIDTHS
POS_BITS = 12
DRIFT_X_BITS = 8
DRIFT_Y_BITS = 6
VAR_BITS = 7
VAR_MAX = (1 << VAR_BITS) - 1
COUNTER_MAX = 0xFFFF

# REGISTER MAP
REG_ID = 0x00
REG_RUN = 0x01
REG_GAIN = 0x02
REG_PROC_NOISE = 0x03
REG_MEAS_NOISE_X = 0x04
REG_MEAS_NOISE_Y = 0x05
REG_CONF = 0x06
REG_INIT_POS = 0x07
REG_INIT_DRIFT = 0x08
REG_INIT_VAR = 0x09
REG_INJECT_LO = 0x0A
REG_INJECT_HI = 0x0B
REG_INJECT_CTRL = 0x0C
REG_ECC_CORRECTED = 0x10
REG_ECC_UNCORRECTABLE = 0x11
REG_ROWS_DROPPED = 0x12
REG_CAM_FRAMING = 0x13
REG_REF_FRAMING = 0x14
REG_NOT_RESIDENT = 0x15
REG_RECENTRED = 0x16
REG_ROW_COUNT = 0x17

RESET_VALUES = {
    REG_GAIN: 0x4040,
    REG_PROC_NOISE: 0x0202,
    REG_MEAS_NOISE_X: 0x02040810,
    REG_MEAS_NOISE_Y: 0x02040810,
    REG_CONF: 0x0310,
    REG_INIT_POS: 0,
    REG_INIT_DRIFT: 0,
    REG_INIT_VAR: 0x4040,
    REG_INJECT_LO: 0,
    REG_INJECT_HI: 0,
    REG_INJECT_CTRL: 0,
}

FIELD_MASKS = {
    REG_GAIN: 0xFFFF,
    REG_PROC_NOISE: 0x7F7F,
    REG_MEAS_NOISE_X: 0xFFFFFFFF,
    REG_MEAS_NOISE_Y: 0xFFFFFFFF,
    REG_CONF: 0x07FF,
    REG_INIT_POS: 0x0FFF0FFF,
    REG_INIT_DRIFT: 0x003F00FF,
    REG_INIT_VAR: 0x7F7F,
    REG_INJECT_LO: 0xFFFFFFFF,
    REG_INJECT_HI: 0xFFFFFFFF,
    REG_INJECT_CTRL: 0x013F,
}

COUNTERS = (REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ROWS_DROPPED,
            REG_CAM_FRAMING, REG_REF_FRAMING, REG_NOT_RESIDENT, REG_RECENTRED)


# FIXED-POINT HELPERS
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def reciprocal(divisor):
    return min(65535, 65536 // divisor)


def search_geometry(width):
    half = (width - 1) // 2
    words = (width + 45) // 8
    return half, words


# STATE WORD
@dataclasses.dataclass
class SegmentState:
    pos_x: int = 0
    drift_x: int = 0
    var_x: int = 0
    pos_y: int = 0
    drift_y: int = 0
    var_y: int = 0
    low_count: int = 0
    confident: int = 1

    def pack(self):
        word = self.pos_x & 0xFFF
        word |= (self.drift_x & 0xFF) << 12
        word |= (self.var_x & 0x7F) << 20
        word |= (self.pos_y & 0xFFF) << 27
        word |= (self.drift_y & 0x3F) << 39
        word |= (self.var_y & 0x7F) << 45
        word |= (self.low_count & 0x7) << 52
        word |= (self.confident & 1) << 55
        return word

    @classmethod
    def unpack(cls, word):
        return cls(pos_x=signed(word, 12),
                   drift_x=signed(word >> 12, 8),
                   var_x=(word >> 20) & 0x7F,
                   pos_y=signed(word >> 27, 12),
                   drift_y=signed(word >> 39, 6),
                   var_y=(word >> 45) & 0x7F,
                   low_count=(word >> 52) & 0x7,
                   confident=(word >> 55) & 1)

    def copy(self, **changes):
        return dataclasses.replace(self, **changes)


# MEASUREMENT
def horizontal_fraction(left, centre, right):
    denominator = left + right - 2 * centre
    if denominator == 0:
        return 0, 0
    difference = left - right
    magnitude = (16 * abs(difference) + denominator) // (2 * denominator)
    return sign(difference) * magnitude, denominator


def vertical_fraction(above, centre, below, winner_row):
    denominator = above + below - 2 * centre
    if denominator <= 0:
        return 16 * winner_row
    difference = above - below
    magnitude = min(16, (16 * abs(difference) + denominator) // (2 * denominator))
    return sign(difference) * magnitude


def sad_table(scan, window, alignment, width):
    # scores[dy + 1][dx + half] over local pixels alignment + u + dx + half
    table = []
    for row in window:
        scores = []
        for offset in range(width):
            start = alignment + offset
            scores.append(sum(map(abs, map(int.__sub__, scan, row[start:start + SEGMENT_PIXELS]))))
        table.append(scores)
    return table


@dataclasses.dataclass
class Measurement:
    valid: bool
    conf: int
    m_x: int
    m_y: int
    winner_x: int
    winner_y: int
    measured_x: bool = False             # the axis carries a measurement
    measured_y: bool = False
    conf_x: int = 0                      # confidence of each axis
    conf_y: int = 0


def measure(scores, resident, h, v, width, above_image=False):
    half = (width - 1) // 2
    best = None
    best_index = 0
    for index in range(3 * width):
        score = scores[index // width][index % width]
        if best is None or score < best:
            best = score
            best_index = index
    winner_y = best_index // width - 1
    winner_x = best_index % width - half
    valid = resident and abs(winner_x) != half
    if not valid:
        return Measurement(False, 0, 0, 0, winner_x, winner_y)

    row = scores[winner_y + 1]
    column = winner_x + half
    fraction_x, denominator_x = horizontal_fraction(row[column - 1], row[column], row[column + 1])
    above, centre, below = (scores[dy][column] for dy in range(3))
    fraction_y = vertical_fraction(above, centre, below, winner_y)

    # A sum that does not rise right of the winner, or a column whose top and
    # bottom rows both reach its lowest sum, says nothing about the shift on
    # that axis, and neither does a column whose top row lies above the image.
    best = row[column]
    measured_x = any(score != best for score in row[column + 1:])
    measured_y = not (above == best and below == best) and not above_image
    conf_x = min(255, denominator_x >> 2) if measured_x else 0
    # The vertical axis is rated by its curvature, or by its slope where that
    # is larger, on the horizontal curvature's scale; the measurement's
    # confidence is the lower of the two axes'.
    conf_y = min(255, max(above + below - 2 * centre, abs(above - below)) >> 2) if measured_y else 0
    return Measurement(True, min(conf_x, conf_y), 16 * (h + winner_x) + fraction_x, 16 * v + fraction_y,
                       winner_x, winner_y, measured_x, measured_y, conf_x, conf_y)


# TRACKER
def gain_from_variance(prior_var, noise):
    total = min(255, prior_var + noise)
    if total == 0:
        total = 1
    return min(256, (prior_var * reciprocal(total) + 128) >> 8)


def axis_update(above_pos, above_drift, above_var, left, measured, valid, conf,
                left_gain, drift_gain, process_noise, noise_table, drift_bits):
    """One axis of the tracker step; left is (pos, var) of N[s-1] or None."""
    predicted = saturate(above_pos + above_drift, POS_BITS)
    predicted_var = min(VAR_MAX, above_var + process_noise)

    if left is None:
        prior, prior_var = predicted, predicted_var
    else:
        prior = saturate(predicted + ((left_gain * (left[0] - predicted)) >> 8), POS_BITS)
        prior_var = predicted_var + ((left_gain * (left[1] - predicted_var)) >> 8)

    gain = gain_from_variance(prior_var, noise_table[conf >> 6]) if valid else 0
    position = saturate(prior + ((gain * (measured - prior)) >> 8), POS_BITS)
    variance = prior_var - ((gain * prior_var) >> 8)
    # Rounded, so that a small drift of either sign decays once the position stays.
    drift = saturate(above_drift + ((drift_gain * ((position - above_pos) - above_drift) + 128) >> 8), drift_bits)
    return position, drift, variance


@dataclasses.dataclass
class RowParameters:
    left_gain: int
    drift_gain: int
    noise_x: int
    noise_y: int
    table_x: tuple
    table_y: tuple
    threshold: int
    recentre_rows: int

    @classmethod
    def from_registers(cls, registers):
        gain = registers[REG_GAIN]
        noise = registers[REG_PROC_NOISE]
        conf = registers[REG_CONF]

        def table(value):
            return tuple((value >> (8 * i)) & 0xFF for i in range(4))

        return cls(left_gain=gain & 0xFF, drift_gain=(gain >> 8) & 0xFF,
                   noise_x=noise & 0x7F, noise_y=(noise >> 8) & 0x7F,
                   table_x=table(registers[REG_MEAS_NOISE_X]),
                   table_y=table(registers[REG_MEAS_NOISE_Y]),
                   threshold=conf & 0xFF, recentre_rows=(conf >> 8) & 0x7)


def tracker_step(above, left, measurement, low, params):
    """Steps 1 to 6 for one segment; re-centring is applied by the caller."""
    left_x = None if left is None else (left.pos_x, left.var_x)
    left_y = None if left is None else (left.pos_y, left.var_y)
    pos_x, drift_x, var_x = axis_update(
        above.pos_x, above.drift_x, above.var_x, left_x, measurement.m_x, measurement.measured_x,
        measurement.conf_x, params.left_gain, params.drift_gain, params.noise_x, params.table_x,
        DRIFT_X_BITS)
    # The vertical axis takes its measurement only when its own confidence
    # reaches the threshold; otherwise it coasts on prediction and prior.
    gain_y = measurement.measured_y and measurement.conf_y >= params.threshold
    pos_y, drift_y, var_y = axis_update(
        above.pos_y, above.drift_y, above.var_y, left_y, measurement.m_y, gain_y,
        measurement.conf, params.left_gain, params.drift_gain, params.noise_y, params.table_y,
        DRIFT_Y_BITS)
    low_count = min(7, above.low_count + 1) if low else 0
    return SegmentState(pos_x, drift_x, var_x, pos_y, drift_y, var_y, low_count, 0 if low else 1)


def predicted(state):
    return saturate(state.pos_x + state.drift_x, POS_BITS), saturate(state.pos_y + state.drift_y, POS_BITS)


# DEWARP
def recentre_source(nearest, confident_above, left, above_one):
    """Position and drift (x, then y) that a re-centred segment takes.

    nearest is the new state of the nearest source to its left in this row,
    confident_above the last source's state in the row above (None in a
    run's first row; a source is a confident segment whose window lies
    within the row), left the left neighbour's new
    state (None for segment 0) and above_one segment 1's row-above state.
    """
    if nearest is not None:
        return nearest.pos_x, nearest.drift_x, nearest.pos_y, nearest.drift_y
    if confident_above is not None:
        pos_x, pos_y = predicted(confident_above)
        return pos_x, confident_above.drift_x, pos_y, confident_above.drift_y
    if left is not None:
        return left.pos_x, left.drift_x, left.pos_y, left.drift_y
    pos_x, pos_y = predicted(above_one)
    return pos_x, above_one.drift_x, pos_y, above_one.drift_y


def stripe_need(next_row, states):
    """The lowest row that row next_row keeps, from the row's new states."""
    needs = [next_row + ((predicted(state)[1] + 8) >> 4) - 1 for state in states]
    # The anchor is the fourth-lowest need over the segments that have not
    # been low confidence for three rows or more, so that up to three
    # segments cannot hold the stripe back; any segment holds it one row
    # below the anchor. With fewer than four such segments, the lowest of all.
    eligible = sorted(need for need, state in zip(needs, states) if state.low_count < 3)
    if len(eligible) < 4:
        return min(needs)
    anchor = eligible[3]
    return anchor - 1 if min(needs) < anchor else anchor


def interpolated_shift(states, segment, offset, axis):
    here = getattr(states[segment], axis)
    if offset < 16:
        if segment == 0:
            return here
        left = getattr(states[segment - 1], axis)
        return left + (((here - left) * (offset + 16) + 16) >> 5)
    if segment == SEGMENTS - 1:
        return here
    right = getattr(states[segment + 1], axis)
    return here + (((right - here) * (offset - 16) + 16) >> 5)


def bilinear(top_left, top_right, bottom_left, bottom_right, fraction_x, fraction_y):
    top = (16 - fraction_x) * top_left + fraction_x * top_right
    bottom = (16 - fraction_x) * bottom_left + fraction_x * bottom_right
    return (top * (16 - fraction_y) + bottom * fraction_y + 128) >> 8


def dewarp_pixel(window, first_word, centre_offset, words, pixel, shift_x, shift_y):
    position = 16 * pixel + shift_x
    low = 128 * first_word
    high = 128 * first_word + 16 * (8 * words - 1) - 1
    position = low if position < low else high if position > high else position
    column = (position >> 4) - 8 * first_word
    fraction_x = position & 15

    offset = shift_y - 16 * centre_offset
    offset = -16 if offset < -16 else 15 if offset > 15 else offset
    top = (offset >> 4) + 1
    fraction_y = offset & 15

    upper = window[top]
    lower = window[top + 1]
    return bilinear(upper[column], upper[column + 1], lower[column], lower[column + 1],
                    fraction_x, fraction_y)


# STIMULUS AND RESULTS
@dataclasses.dataclass
class Access:
    edge: int
    write: bool
    address: int
    data: int = 0
    mask: int = 0xFFFFFFFF
    performs: list = None                # clk edges at which the core performs it
    expect: int = None                   # value a case requires of a read
    settle: bool = True                  # a write that must stay clear of row starts


@dataclasses.dataclass
class Stimulus:
    camera: list                         # (valid, sol, sof, data) per edge
    reference: list                      # (earliest, sol, sof, data) per word
    accesses: list
    core_resets: list = dataclasses.field(default_factory=list)     # (edge, length)
    register_resets: list = dataclasses.field(default_factory=list)  # (edge, reg_clk cycles)
    end: int = 0


@dataclasses.dataclass
class SegmentRecord:
    above: SegmentState
    state: SegmentState
    measurement: Measurement
    h: int
    v: int
    resident: bool
    low: bool
    recentred: bool
    corrected: bool
    uncorrectable: bool


@dataclasses.dataclass
class RowRecord:
    start: int
    run_row: int
    segments: list = dataclasses.field(default_factory=list)
    complete: bool = False


@dataclasses.dataclass
class Results:
    transfers: list
    aligned: list                        # (edge, sol, data)
    segment_words: list                  # (edge, data)
    reads: dict                          # access index -> value at its last perform
    rows: list
    dropped_rows: list
    counter_events: list                 # (edge, address, value)
    run_starts: list
    base_history: list


# CYCLE MODEL
class Block:
    def __init__(self, stimulus, width=9, register_delay=150, run_start_slack=0):
        self.stimulus = stimulus
        self.width = width
        self.half, self.words = search_geometry(width)
        self.register_delay = register_delay
        self.run_start_slack = run_start_slack

        self.performs = {}
        for index, access in enumerate(stimulus.accesses):
            edges = access.performs if access.performs is not None else [access.edge + register_delay]
            for edge in edges:
                self.performs.setdefault(edge, []).append(index)
        self.reset_windows = [(edge + 1, edge + length + 2) for edge, length in stimulus.core_resets]
        for index, access in enumerate(stimulus.accesses):
            for edge in (access.performs or [access.edge + register_delay]):
                if any(low <= edge <= high for low, high in self.reset_windows):
                    raise ValueError(f"access {index} is performed inside a core reset at edge {edge}")

        self.store = [None] * SEGMENTS    # field store keeps its contents through resets
        self.transfers = [-1] * len(stimulus.reference)
        self.aligned = []
        self.segment_words = []
        self.reads = {}
        self.rows = []
        self.dropped_rows = []
        self.counter_events = []
        self.run_starts = []
        self.base_history = []
        self.edge = -1
        self.next_word = 0
        self.offer_from = stimulus.reference[0][0] if stimulus.reference else 0
        self.clear_core()

    def clear_core(self):
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in COUNTERS}
        self.run_number = 0
        self.run_active = False
        self.pending = False
        self.first_row = False
        self.run_row = 0
        self.init_state = None
        self.scheduled = {}

        self.base = 0
        self.confident_above = None
        self.seeking = False
        self.holding = None
        self.next_row = 0
        self.word_index = 0
        self.reference_rows = {}
        self.complete_edge = {}
        self.rows_complete = 0
        self.rows_processed = 0
        self.ready = False

        self.row = None                  # camera row in progress
        self.processing = None           # processed row whose segments are still due
        self.last_processed_end = None

    # SCHEDULING
    def schedule(self, edge, action):
        self.scheduled.setdefault(edge, []).append(action)

    def count(self, address, edge):
        def increment():
            self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)
            self.counter_events.append((edge, address, self.counters[address]))
        if edge <= self.edge:
            increment()
        else:
            self.schedule(edge, increment)

    # MAIN LOOP
    def run(self):
        reset_starts = {low: high for low, high in self.reset_windows}
        frozen_until = -1
        for edge in range(self.stimulus.end + 1):
            self.edge = edge
            if edge in reset_starts:
                self.core_reset(edge)
                frozen_until = max(frozen_until, reset_starts[edge])
            if edge <= frozen_until:
                self.ready = False
                continue
            for index in self.performs.get(edge, ()):
                self.perform(index, edge)
            for action in self.scheduled.pop(edge, ()):
                action()
            self.try_run_start(edge)
            self.camera(edge)
            self.reference(edge)
            self.segments(edge)
            self.ready = self.ready_value()
        return Results(self.transfers, self.aligned, self.segment_words, self.reads, self.rows,
                       self.dropped_rows, self.counter_events, self.run_starts, self.base_history)

    def core_reset(self, edge):
        self.aligned = [word for word in self.aligned if word[0] < edge]
        self.segment_words = [word for word in self.segment_words if word[0] < edge]
        self.clear_core()

    # REGISTERS
    def perform(self, index, edge):
        access = self.stimulus.accesses[index]
        address = access.address
        if not access.write:
            self.reads[index] = self.read_register(address)
            return
        data = access.data
        if address == REG_RUN:
            number = data & 0xFF
            if (not self.run_active and not self.pending) or number != self.run_number:
                self.run_number = number
                self.pending = True
        elif address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]
        elif address in COUNTERS:
            self.counters[address] = 0
            self.counter_events.append((edge, address, 0))

    def read_register(self, address):
        if address == REG_ID:
            return 0x48520100 | self.width
        if address == REG_RUN:
            return (self.run_number | self.run_active << 8 | self.pending << 9
                    | (self.run_active and self.seeking) << 10
                    | (self.run_active and self.first_row) << 11)
        if address in FIELD_MASKS:
            return self.registers[address]
        if address in COUNTERS:
            return self.counters[address]
        if address == REG_ROW_COUNT:
            return (self.rows_processed & 0xFFFF) | (self.rows_complete & 0xFFFF) << 16
        return 0

    # RUN START
    def try_run_start(self, edge):
        if not self.pending or self.row is not None:
            return
        if self.last_processed_end is not None and edge < self.last_processed_end + RUN_START_IDLE + self.run_start_slack:
            return
        self.pending = False
        self.run_active = True
        self.first_row = True
        self.run_row = 0
        self.base = 0
        self.reference_rows = {}
        self.complete_edge = {}
        self.rows_complete = 0
        self.rows_processed = 0
        self.next_row = 0
        self.word_index = 0
        self.run_starts.append(edge)
        self.base_history.append((edge, 0))

        position = self.registers[REG_INIT_POS]
        drift = self.registers[REG_INIT_DRIFT]
        variance = self.registers[REG_INIT_VAR]
        self.init_state = SegmentState(
            pos_x=signed(position, 12), drift_x=signed(drift, 8), var_x=variance & 0x7F,
            pos_y=signed(position >> 16, 12), drift_y=signed(drift >> 16, 6),
            var_y=(variance >> 8) & 0x7F, low_count=0, confident=1)

        if self.holding is not None:
            sol, data = self.holding
            self.holding = None
            self.seeking = False
            self.write_word(edge, sol, data)
        else:
            self.seeking = True

    # CAMERA
    def camera(self, edge):
        camera = self.stimulus.camera
        valid, sol, sof, _ = camera[edge] if edge < len(camera) else (0, 0, 0, 0)
        if self.row is not None:
            if edge - self.row["start"] == ROW_BEATS - 1:
                if self.row["processed"]:
                    self.last_processed_end = edge
                self.row = None
            return
        if not (valid and sol):
            return

        # A dropped row also runs for 512 edges, so no row starts inside it and
        # a pending run start waits for its end.
        gap_ok = self.last_processed_end is None or edge - self.last_processed_end - 1 >= MIN_LINE_GAP
        processed = (self.run_active and not self.pending and gap_ok
                     and (sof or not self.first_row))
        self.row = {"start": edge, "processed": processed}
        if not processed:
            self.dropped_rows.append(edge)
            self.count(REG_ROWS_DROPPED, edge)
            return

        beats = []
        for beat in range(ROW_BEATS):
            position = edge + beat
            valid_beat, sol_beat, _, data = camera[position] if position < len(camera) else (0, 0, 0, 0)
            if beat > 0 and (not valid_beat or sol_beat):
                self.count(REG_CAM_FRAMING, position)
            beats.append(data if valid_beat else 0)
        if sof and not self.first_row:
            self.count(REG_CAM_FRAMING, edge)

        scan = []
        for data in beats:
            scan.extend(data.to_bytes(4, "little"))
        record = RowRecord(start=edge, run_row=self.run_row)
        self.rows.append(record)
        self.processing = {
            "start": edge, "run_row": self.run_row, "record": record, "beats": beats,
            "scan": scan, "params": RowParameters.from_registers(self.registers),
            "first": self.first_row, "next": 0, "states": [], "windows": [],
            "nearest": None, "confident_above": None if self.first_row else self.confident_above,
        }
        self.processing["above"] = self.read_above(edge)
        self.first_row = False
        self.run_row += 1
        self.rows_processed += 1

    def read_above(self, start):
        """Row-above states with SEC-DED outcome per segment."""
        if self.processing["first"]:
            return [(self.init_state, False, False) for _ in range(SEGMENTS)]
        decoded = []
        for segment in range(SEGMENTS):
            word, flips = self.store[segment]
            decoded.append((SegmentState.unpack(word), flips))
        above = []
        for segment in range(SEGMENTS):
            state, flips = decoded[segment]
            update_edge = start + SEGMENT_BEATS * segment + UPDATE_COUNT_CYCLE
            if flips == 1:
                self.count(REG_ECC_CORRECTED, update_edge)
                above.append((state, True, False))
            elif flips >= 2:
                neighbour = 1 if segment == 0 else segment - 1
                source, neighbour_flips = decoded[neighbour]
                if neighbour_flips >= 2:
                    raise ValueError("adjacent uncorrectable words are not modelled")
                variance_x = self.init_state.var_x
                variance_y = self.init_state.var_y
                self.count(REG_ECC_UNCORRECTABLE, update_edge)
                above.append((source.copy(var_x=variance_x, var_y=variance_y), False, True))
            else:
                above.append((state, False, False))
        return above

    # REFERENCE FILL
    def ready_value(self):
        return self.run_active and (self.seeking or (self.holding is None and self.next_row < self.base + STRIPE_ROWS))

    def reference(self, edge):
        words = self.stimulus.reference
        if not self.ready or self.next_word >= len(words) or edge < self.offer_from:
            return
        _, sol, sof, data = words[self.next_word]
        self.transfers[self.next_word] = edge
        self.next_word += 1
        if self.next_word < len(words):
            self.offer_from = max(words[self.next_word][0], edge + 1)

        if self.seeking:
            if sof:
                self.seeking = False
                self.write_word(edge, sol, data)
        elif sof:
            self.holding = (sol, data)
        else:
            self.write_word(edge, sol, data)

    def write_word(self, edge, sol, data):
        if (self.word_index == 0) != bool(sol):
            self.count(REG_REF_FRAMING, edge)
        row = self.reference_rows.setdefault(self.next_row, bytearray(ROW_PIXELS))
        row[8 * self.word_index:8 * self.word_index + 8] = data.to_bytes(8, "little")
        self.word_index += 1
        if self.word_index == ROW_WORDS:
            self.complete_edge[self.next_row] = edge
            self.next_row += 1
            self.word_index = 0
            self.rows_complete += 1

    def resident(self, row, edge):
        if row < 0:
            return True
        complete = self.complete_edge.get(row)
        return complete is not None and complete + RESIDENCY_DELAY <= edge and row >= self.base

    # SEGMENT PIPELINE
    def segments(self, edge):
        work = self.processing
        if work is None:
            return
        segment = work["next"]
        if edge != work["start"] + SEGMENT_BEATS * segment:
            return
        self.process_segment(work, segment, edge)
        if segment > 0:
            self.dewarp_segment(work, segment - 1)
        if segment == SEGMENTS - 1:
            self.dewarp_segment(work, segment)
            self.schedule_retirement(work)
            work["record"].complete = True
            self.processing = None
        else:
            work["next"] = segment + 1

    def process_segment(self, work, segment, edge):
        params = work["params"]
        above, corrected, uncorrectable = work["above"][segment]
        pred_x, pred_y = predicted(above)
        h = (pred_x + 8) >> 4
        v = (pred_y + 8) >> 4
        centre_row = work["run_row"] + v

        first_pixel = SEGMENT_PIXELS * segment + h - self.half
        first_word = first_pixel >> 3
        alignment = first_pixel - 8 * first_word
        rows = (centre_row - 1, centre_row, centre_row + 1)
        resident = all(self.resident(row, edge) for row in rows)
        window = []
        for row in rows:
            pixels = [0] * (8 * self.words)
            source = self.reference_rows.get(row) if resident and row >= 0 else None
            if source is not None:
                for local in range(8 * self.words):
                    pixel = 8 * first_word + local
                    if 0 <= pixel < ROW_PIXELS:
                        pixels[local] = source[pixel]
            window.append(pixels)
        if not resident:
            self.count(REG_NOT_RESIDENT, edge)

        scan = work["scan"][SEGMENT_PIXELS * segment:SEGMENT_PIXELS * (segment + 1)]
        scores = sad_table(scan, window, alignment, self.width)
        measurement = measure(scores, resident, h, v, self.width, centre_row - 1 < 0)
        low = not measurement.valid or measurement.conf < params.threshold or not measurement.measured_y

        states = work["states"]
        left = states[segment - 1] if segment > 0 else None
        state = tracker_step(above, left, measurement, low, params)

        # The left neighbour's state is taken after its own re-centring, as is its prior input.
        recentred = not resident or (params.recentre_rows != 0 and state.low_count >= params.recentre_rows)
        if recentred:
            pos_x, drift_x, pos_y, drift_y = recentre_source(
                work["nearest"], work["confident_above"], states[segment - 1] if segment > 0 else None,
                work["above"][1][0])
            state = SegmentState(pos_x, drift_x, self.init_state.var_x, pos_y, drift_y,
                                 self.init_state.var_y, 0, 0)
            self.count(REG_RECENTRED, work["start"] + SEGMENT_BEATS * segment + UPDATE_COUNT_CYCLE)
        states.append(state)
        # A window that reaches past the row's first or last word reads zero
        # words there, so its segment may be confident while wrong: no source.
        if state.confident and 0 <= first_word <= ROW_WORDS - self.words:
            work["nearest"] = state
        if segment == SEGMENTS - 1:
            self.confident_above = work["nearest"]
        work["windows"].append((window, first_word, v))
        work["record"].segments.append(SegmentRecord(
            above, state, measurement, h, v, resident, low, recentred, corrected, uncorrectable))

        # field store write with injection
        write_edge = work["start"] + SEGMENT_BEATS * segment + STORE_WRITE_CYCLE
        self.schedule(write_edge - 1, lambda: self.store_write(segment, state.pack(), write_edge))

        # segment word
        word = state.pos_x & 0xFFF
        word |= (state.pos_y & 0xFFF) << 12
        word |= (not resident) << 24
        word |= low << 25
        word |= recentred << 26
        word |= uncorrectable << 27
        word |= corrected << 28
        word |= (measurement.conf >> 5) << 29
        self.segment_words.append((work["start"] + SEGMENT_BEATS * segment + LATENCY, word))

    def store_write(self, segment, word, write_edge):
        # The write request, one edge ahead of the write, takes the arm as it
        # stands after the accesses performed at its edge. An INJECT_CTRL write
        # performed at the write's edge therefore replaces the arm only after
        # this injection. The word is kept clean beside its count of flipped
        # code bits, which is all that SEC-DED classification needs.
        control = self.registers[REG_INJECT_CTRL]
        flips = 0
        if control & 0x100 and control & 0x3F == segment:
            mask = self.registers[REG_INJECT_HI] << 32 | self.registers[REG_INJECT_LO]
            flips = bin(mask).count("1")
            if flips > 2:
                raise ValueError("only single and double injections are modelled")
            self.registers[REG_INJECT_CTRL] = control & ~0x100

        def write():
            self.store[segment] = (word, flips)
        self.schedule(write_edge, write)

    def dewarp_segment(self, work, segment):
        window, first_word, centre_offset = work["windows"][segment]
        states = work["states"]
        start = work["start"]
        for beat in range(SEGMENT_BEATS * segment, SEGMENT_BEATS * (segment + 1)):
            reference = 0
            for byte in range(4):
                pixel = 4 * beat + byte
                offset = pixel - SEGMENT_PIXELS * segment
                shift_x = interpolated_shift(states, segment, offset, "pos_x")
                shift_y = interpolated_shift(states, segment, offset, "pos_y")
                value = dewarp_pixel(window, first_word, centre_offset, self.words, pixel, shift_x, shift_y)
                reference |= value << (8 * byte)
            data = reference << 32 | work["beats"][beat]
            self.aligned.append((start + beat + LATENCY, int(beat == 0), data))

    def schedule_retirement(self, work):
        need = stripe_need(work["run_row"] + 1, work["states"])

        def retire():
            self.base = max(self.base, need)
            self.base_history.append((work["start"] + RETIRE_CYCLE, self.base))
        self.schedule(work["start"] + RETIRE_CYCLE, retire)


def simulate(stimulus, width=9, register_delay=150, run_start_slack=0):
    return Block(stimulus, width, register_delay, run_start_slack).run()
