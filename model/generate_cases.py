import argparse
import math
import multiprocessing
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import huallaga_model as hm  # noqa: E402

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
WIDTH = 7
ROW_PERIOD = hm.ROW_BEATS + hm.MIN_LINE_GAP
CORE_RESET = 6                           # shortest rst_n pulse, clk cycles
PORT_RESET = 4                           # shortest reg_rst_n pulse, reg_clk cycles
WRITE_SETTLE = 400                       # edges kept clear after a register write
ACCESS_SPACING = 60                      # edges between register accesses
REG_CLK_EDGES = 20.0 / 7.407             # clk edges per reg_clk cycle
CHECK_DELAYS = (6, 30, 80, 190, 260)     # other access-to-effect delays that must agree
NOMINAL_DELAY = 150
RESTART_DELAY = 1                        # edges from the model's run start to the fill's restart
HEADER = "# Written by model/generate_cases.py; do not edit."


class CaseError(Exception):
    pass


# IMAGES
def blur(field):
    kernel = (1, 4, 6, 4, 1)
    for axis in (0, 1):
        padding = [(2, 2) if index == axis else (0, 0) for index in (0, 1)]
        padded = numpy.pad(field, padding, mode="edge")
        length = field.shape[axis]
        field = sum(weight * numpy.take(padded, range(offset, offset + length), axis=axis)
                    for offset, weight in enumerate(kernel)) // 16
    return field


def texture(seed, rows, blank_columns=0, blank_level=235):
    """Smooth printed-looking texture, rows x 2048, as a list of bytearrays."""
    generator = random.Random(seed)
    noise = numpy.frombuffer(generator.randbytes(rows * hm.ROW_PIXELS), dtype=numpy.uint8)
    field = blur(blur(noise.reshape(rows, hm.ROW_PIXELS).astype(numpy.int64)))
    mean = int(field.mean())
    stretched = numpy.clip((field - mean) * 5 + 128, 0, 255).astype(numpy.uint8)
    if blank_columns:
        stretched[:, :blank_columns] = blank_level
    return [bytearray(line.tobytes()) for line in stretched]


def value_noise(seed, rows, contrast, layers=((5, 1.0),), width=hm.ROW_PIXELS):
    """Value noise, rows x width (2048 unless given), as a list of bytearrays.

    Each layer has knots `spacing` pixels and rows apart, each with a random
    level in [0, 1); a pixel joins its four knots bilinearly with the
    smoothstep weights 3t^2 - 2t^3 of its fractional position along each axis.
    The layers are summed with their weights, and the grey level is
    128 + contrast (V - 0.5), rounded. The smoothstep has no slope at a knot,
    so every knot row has almost no vertical gradient.
    """
    generator = numpy.random.default_rng(seed)
    total = numpy.zeros((rows, width))
    for spacing, weight in layers:
        knots = generator.random((rows // spacing + 2, width // spacing + 2))
        y = numpy.arange(rows) / spacing
        x = numpy.arange(width) / spacing
        knot_y = y.astype(int)
        knot_x = x.astype(int)
        weight_y = (3 - 2 * (y - knot_y)) * (y - knot_y) ** 2
        weight_x = (3 - 2 * (x - knot_x)) * (x - knot_x) ** 2
        top = knots[knot_y][:, knot_x] * (1 - weight_x) + knots[knot_y][:, knot_x + 1] * weight_x
        bottom = knots[knot_y + 1][:, knot_x] * (1 - weight_x) + knots[knot_y + 1][:, knot_x + 1] * weight_x
        total += weight * (top * (1 - weight_y[:, None]) + bottom * weight_y[:, None])
    grey = numpy.clip(numpy.rint(128 + contrast * (total - 0.5)), 0, 255).astype(numpy.uint8)
    return [bytearray(line.tobytes()) for line in grey]


def sample(image, row_position, pixel_position):
    """Bilinear sample at 1/256 pixel and row resolution, zero outside the image."""
    row = row_position >> 8
    pixel = pixel_position >> 8
    fraction_y = row_position & 255
    fraction_x = pixel_position & 255

    def at(y, x):
        if 0 <= y < len(image) and 0 <= x < len(image[y]):
            return image[y][x]
        return 0

    top = at(row, pixel) * (256 - fraction_x) + at(row, pixel + 1) * fraction_x
    bottom = at(row + 1, pixel) * (256 - fraction_x) + at(row + 1, pixel + 1) * fraction_x
    return (top * (256 - fraction_y) + bottom * fraction_y + 32768) >> 16


def scan_row(image, row, shift, generator, noise=2, offset=0):
    """Scan row `row` seen through shift(pixel) -> (dx, dy) in pixels and rows.

    Scan pixel p samples image pixel p + offset + dx, so a wider image with
    the reference at pixels offset to offset + 2047 shows the camera the
    texture beyond the reference's edges.
    """
    pixels = bytearray(hm.ROW_PIXELS)
    for pixel in range(hm.ROW_PIXELS):
        shift_x, shift_y = shift(pixel)
        value = sample(image, 256 * row + round(256 * shift_y), 256 * (pixel + offset) + round(256 * shift_x))
        value += generator.randrange(2 * noise + 1) - noise if noise else 0
        pixels[pixel] = 0 if value < 0 else 255 if value > 255 else value
    return pixels


def beats_of(pixels):
    return [int.from_bytes(pixels[4 * beat:4 * beat + 4], "little") for beat in range(hm.ROW_BEATS)]


def words_of(pixels):
    return [int.from_bytes(pixels[8 * word:8 * word + 8], "little") for word in range(hm.ROW_WORDS)]


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.camera = {}
        self.reference = []
        self.accesses = []
        self.core_resets = []
        self.register_resets = []
        self.camera_rows = []
        self.end = None
        self.truth = {}                  # processed-row start -> shift function
        self.base_reached = None         # lowest stripe base that the run must reach
        self.timed_run_start = False     # a first row comes in the cycle after its run start
        self.structureless = []          # (first and last row start, segments that alone may be flagged)
        self.resident = []               # (first and last row start, exempt segments): every other segment stays resident

    # camera
    def row(self, start, pixels, sof=False, invalid=(), extra_sol=(), truth=None, length=hm.ROW_BEATS):
        # A beat with cam_valid low keeps its data on the pins, which the block must not take.
        for beat, data in enumerate(beats_of(pixels)[:length]):
            edge = start + beat
            if edge in self.camera:
                raise CaseError(f"{self.name}: camera beat at edge {edge} given twice")
            self.camera[edge] = (int(beat not in invalid), int(beat == 0 or beat in extra_sol),
                                 int(beat == 0 and sof), data)
        self.camera_rows.append(start)
        if truth is not None:
            self.truth[start] = truth
        return start + hm.ROW_BEATS - 1

    def beat(self, edge, valid, sol, sof, data):
        self.camera[edge] = (valid, sol, sof, data)

    # reference source
    def image(self, rows, earliest, first_sof=True, pacing=None, framing=None):
        """Offer rows of pixels; pacing(row, word) gives a later earliest edge."""
        for row_number, pixels in enumerate(rows):
            for word, data in enumerate(words_of(pixels)):
                sol = int(word == 0)
                sof = int(first_sof and row_number == 0 and word == 0)
                if framing and (row_number, word) in framing:
                    sol ^= 1
                edge = earliest if pacing is None else max(earliest, pacing(row_number, word))
                self.reference.append((edge, sol, sof, data))

    # registers
    def write(self, edge, address, data, performs=None, settle=True):
        self.accesses.append(hm.Access(edge, True, address, data, 0, performs, settle=settle))

    def read(self, edge, address, mask=0xFFFFFFFF, performs=None, expect=None):
        self.accesses.append(hm.Access(edge, False, address, 0, mask, performs, expect=expect))

    def core_reset(self, edge, length):
        self.core_resets.append((edge, length))

    def register_reset(self, edge, cycles):
        self.register_resets.append((edge, cycles))

    def stimulus(self):
        last = max(self.camera) if self.camera else -1
        camera = [self.camera.get(edge, (0, 0, 0, 0)) for edge in range(last + 1)]
        end = self.end
        if end is None:
            end = max([last] + [access.edge for access in self.accesses]
                      + [word[0] for word in self.reference]) + 4000
        return hm.Stimulus(camera, list(self.reference), list(self.accesses),
                           list(self.core_resets), list(self.register_resets), end)


# ROBUSTNESS
def compare(name, nominal, other, label, accesses):
    if nominal.transfers != other.transfers:
        index = next(i for i, (a, b) in enumerate(zip(nominal.transfers, other.transfers)) if a != b)
        raise CaseError(f"{name}: reference word {index} moves with {label}: "
                        f"{nominal.transfers[index]} against {other.transfers[index]}")
    for kind in ("aligned", "segment_words"):
        first, second = getattr(nominal, kind), getattr(other, kind)
        if first != second:
            index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
            raise CaseError(f"{name}: {kind} differ with {label} at item {index}: "
                             f"{first[index] if index < len(first) else None} against "
                             f"{second[index] if index < len(second) else None}")
    for index, access in enumerate(accesses):
        if access.write:
            continue
        if (nominal.reads[index] & access.mask) != (other.reads[index] & access.mask):
            raise CaseError(f"{name}: read {index} at edge {access.edge} of {access.address:02x} "
                             f"gives {nominal.reads[index]:08x} and {other.reads[index]:08x} with {label}")


def check_layout(case):
    """Register accesses keep their spacing and every write stays clear of rows and words."""
    previous = None
    resets = [(edge, edge + length + 2) for edge, length in case.core_resets]
    resets += [(edge, edge + int(cycles * REG_CLK_EDGES) + 8) for edge, cycles in case.register_resets]
    for access in sorted(case.accesses, key=lambda item: item.edge):
        if previous is not None and access.edge - previous < ACCESS_SPACING:
            blocked = any(low <= previous <= high + ACCESS_SPACING for low, high in resets)
            if not blocked:
                raise CaseError(f"{case.name}: register accesses at {previous} and {access.edge} are too close")
        previous = access.edge
    for access in case.accesses:
        if not access.write or not hm.REG_GAIN <= access.address <= hm.REG_CONF:
            continue
        if not access.settle:
            continue
        for start in case.camera_rows:
            if access.edge <= start < access.edge + WRITE_SETTLE:
                raise CaseError(f"{case.name}: write at {access.edge} is {start - access.edge} edges before a row")


def evaluate(case):
    stimulus = case.stimulus()
    nominal = hm.simulate(stimulus, WIDTH, NOMINAL_DELAY)
    for delay in CHECK_DELAYS:
        compare(case.name, nominal, hm.simulate(stimulus, WIDTH, delay), f"delay {delay}", stimulus.accesses)
    if not case.timed_run_start:
        compare(case.name, nominal, hm.simulate(stimulus, WIDTH, NOMINAL_DELAY, run_start_slack=3),
                "a later run start", stimulus.accesses)
    if case.base_reached is not None:
        highest = max((base for _, base in nominal.base_history), default=0)
        if highest < case.base_reached:
            raise CaseError(f"{case.name}: base reaches only {highest}, the case needs {case.base_reached}")
    # A segment whose window's top row lies above the image has no vertical
    # measurement and may be flagged as well.
    for first, last, segments in case.structureless:
        for record in nominal.rows:
            flagged = {segment for segment, entry in enumerate(record.segments)
                       if (entry.low or entry.recentred or not entry.resident)
                       and record.run_row + entry.v - 1 >= 0}
            if first <= record.start <= last and not flagged <= segments:
                raise CaseError(f"{case.name}: row {record.run_row} flags segments {sorted(flagged - segments)}, "
                                f"which have structure")
    for first, last, exempt in case.resident:
        for record in nominal.rows:
            lost = [segment for segment, entry in enumerate(record.segments)
                    if not entry.resident and segment not in exempt]
            if first <= record.start <= last and lost:
                raise CaseError(f"{case.name}: row {record.run_row} has segments {lost} not resident")
    for index, access in enumerate(stimulus.accesses):
        expect = access.expect
        if not access.write and expect is not None and (nominal.reads[index] & access.mask) != expect:
            raise CaseError(f"{case.name}: read {index} at edge {access.edge} of {access.address:02x} "
                             f"gives {nominal.reads[index] & access.mask:08x}, the case wants {expect:08x}")
    return stimulus, nominal


# OUTPUT FILES
def write_case(case, stimulus, results):
    directory = CASES_DIR / case.name
    directory.mkdir(parents=True, exist_ok=True)

    events = []
    for index, access in enumerate(stimulus.accesses):
        if access.write:
            events.append((access.edge, 0, index, f"{access.edge} write {access.address:02X} {access.data:08X}"))
        else:
            value = results.reads[index] & access.mask
            events.append((access.edge, 0, index,
                           f"{access.edge} read {access.address:02X} {value:08X} {access.mask:08X}"))
    for edge, length in stimulus.core_resets:
        events.append((edge, 1, 0, f"{edge} core_reset {length}"))
    for edge, cycles in stimulus.register_resets:
        events.append((edge, 1, 0, f"{edge} reg_reset {cycles}"))
    events.sort(key=lambda item: item[:3])
    lines = [HEADER] + [item[3] for item in events] + [f"{stimulus.end} end"]
    (directory / "events.txt").write_text("\n".join(lines) + "\n")

    (directory / "cam.txt").write_text("".join(
        f"{valid} {sol} {sof} {data:08X}\n" for valid, sol, sof, data in stimulus.camera))
    (directory / "ref.txt").write_text("".join(
        f"{earliest} {sol} {sof} {data:016X}\n" for earliest, sol, sof, data in stimulus.reference))
    (directory / "expect_ref.txt").write_text("".join(f"{edge}\n" for edge in results.transfers))
    (directory / "expect_align.txt").write_text("".join(
        f"{edge} {sol} {data:016X}\n" for edge, sol, data in results.aligned))
    (directory / "expect_segment.txt").write_text("".join(
        f"{edge} {data:08X}\n" for edge, data in results.segment_words))


# DIAGNOSTICS
def tracking_error(case, results):
    """Worst error of the new state against the true shift, per processed row."""
    report = []
    for record in results.rows:
        truth = case.truth.get(record.start)
        if truth is None or not record.complete:
            report.append(None)
            continue
        worst_x = worst_y = 0.0
        for segment, entry in enumerate(record.segments):
            shift_x, shift_y = truth(32 * segment + 16)
            worst_x = max(worst_x, abs(entry.state.pos_x / 16 - shift_x))
            worst_y = max(worst_y, abs(entry.state.pos_y / 16 - shift_y))
        report.append((worst_x, worst_y))
    return report


def summary(case, results):
    lines = [f"case {case.name}: {len(case.camera)} camera beats, {len(case.reference)} reference words, "
             f"{len(results.aligned)} aligned, {len(results.segment_words)} segment words, end {case.end}"]
    errors = tracking_error(case, results)
    for record, error in zip(results.rows, errors):
        flags = {"nr": 0, "low": 0, "rc": 0, "cor": 0, "unc": 0}
        for entry in record.segments:
            flags["nr"] += not entry.resident
            flags["low"] += entry.low
            flags["rc"] += entry.recentred
            flags["cor"] += entry.corrected
            flags["unc"] += entry.uncorrectable
        residues = sorted({(record.run_row + entry.v) % 8 for entry in record.segments})
        text = " ".join(f"{key} {value}" for key, value in flags.items())
        error_text = "" if error is None else f" err {error[0]:.2f}px {error[1]:.2f}rows"
        lines.append(f"  row {record.run_row:2d} at {record.start:6d}: {text} centre residues {residues}{error_text}")
    lines.append(f"  dropped rows at {results.dropped_rows}, run starts {results.run_starts}")
    return "\n".join(lines)


# CASES
def start_run(case, edge, number=1, init_pos=(0, 0), init_drift=(0, 0), init_var=None, conf=None):
    """Initial state and parameters, then the run-start write; returns the next free edge."""
    position_x, position_y = (round(16 * value) for value in init_pos)
    drift_x, drift_y = (round(16 * value) for value in init_drift)
    case.write(edge, hm.REG_INIT_POS, (position_x & 0xFFF) | (position_y & 0xFFF) << 16)
    case.write(edge + ACCESS_SPACING, hm.REG_INIT_DRIFT, (drift_x & 0xFF) | (drift_y & 0x3F) << 16)
    edge += 2 * ACCESS_SPACING
    if init_var is not None:
        case.write(edge, hm.REG_INIT_VAR, init_var)
        edge += ACCESS_SPACING
    if conf is not None:
        case.write(edge, hm.REG_CONF, conf)
        edge += ACCESS_SPACING
    case.write(edge, hm.REG_RUN, number)
    return edge + ACCESS_SPACING


def steady(offset_x, drift_x, offset_y, drift_y, bow=0.0):
    """True shift of scan row k: a steady drift with a gentle bow across the web."""
    def for_row(k):
        def shift(pixel):
            across = pixel / hm.ROW_PIXELS
            return (offset_x + drift_x * k + bow * 4 * across * (1 - across), offset_y + drift_y * k)
        return shift
    return for_row


def rows_at(case, image, starts, truth, first_sof=True, first_row=0, noise=2, offset=0):
    last = None
    for index, start in enumerate(starts):
        k = first_row + index
        shift = truth(k)
        pixels = scan_row(image, k, shift, case.generator, noise, offset)
        last = case.row(start, pixels, sof=first_sof and index == 0, truth=shift)
    return last


def finish(case, last_edge, reads=()):
    edge = last_edge + 200
    for address, mask, expect in reads:
        case.read(edge, address, mask, expect=expect)
        edge += ACCESS_SPACING
    case.end = edge + 200


def case_workload():
    case = Case("workload", 101)
    truth = steady(0.5, 0.75, 0.0, 0.25, bow=1.5)
    image = texture(1101, 32)
    edge = start_run(case, 0, init_drift=(0.5, 0.0))
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 700
    starts = [first + ROW_PERIOD * k for k in range(20)]
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_ROW_COUNT, 0x0000FFFF, 20),
        (hm.REG_NOT_RESIDENT, 0xFFFF, 0),
        (hm.REG_ROWS_DROPPED, 0xFFFF, 0),
        (hm.REG_CAM_FRAMING, 0xFFFF, 0),
    ])
    return case



def case_residues():
    # The vertical offset sits 0.03 row above the half-row point in the first
    # rows and 0.03 below it later, so the rounded centre row flips both ways.
    # The run goes past row 32, which sets bit 5 of the row number.
    case = Case("residues", 102)
    image = texture(1102, 54)

    def truth(k):
        offset = 0.53 if k < 9 else 0.47
        return steady(0.75, 0.25, offset, 0.5)(k)
    edge = start_run(case, 0, init_pos=(0.75, 0.53), init_drift=(0.25, 0.5))
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 900
    starts = [first + ROW_PERIOD * k for k in range(34)]
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, 0),
        (hm.REG_ROW_COUNT, 0x0000FFFF, 34),
    ])
    return case


def case_long_run():
    # Vertical drift of half a row per row, the steady limit, for 172 rows.
    # Base passes 256 after row 168, which sets bit 8 of the retired row, and
    # only then may the fill write reference row 263 onwards. The image holds
    # two rows more than the fill may take by the end, so the fill stops on
    # the stripe limit and not on the source. The first row is centred on
    # row 4, the highest start from which row 1's rows are filled before the
    # first retirement.
    case = Case("long_run", 112)
    rows = 172
    image = texture(1112, 270)

    def truth(k):
        def shift(pixel):
            across = pixel / hm.ROW_PIXELS
            shift_x = 2.0 + 6.0 * math.sin(2 * math.pi * k / 90) + 4 * across * (1 - across)
            return shift_x, 4.03 + 0.5 * k
        return shift
    edge = start_run(case, 0, init_pos=(2.5, 3.53), init_drift=(0.4375, 0.5))
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 1700
    starts = [first + ROW_PERIOD * k for k in range(rows)]
    last = rows_at(case, image, starts, truth)
    case.base_reached = 256
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, 0),
        (hm.REG_RECENTRED, 0xFFFF, 0),
        (hm.REG_ROW_COUNT, 0x0000FFFF, rows),
    ])
    return case


def case_drift_limits():
    # Horizontal drift steps by +1 pixel per row at row 3 (the limit at W = 7)
    # and the vertical drift by half a row at row 6 and back at row 10. Rows
    # 14 to 16 jump 6 pixels off the predicted path, beyond the window, and
    # row 17 returns to it.
    case = Case("drift_limits", 103)
    image = texture(1203, 30)

    def truth(k):
        def shift(pixel):
            shift_x = 0.25 * k + 1.0 * max(0, k - 2) + (6.0 if 14 <= k <= 16 else 0.0)
            shift_y = 0.1 + 0.5 * min(4, max(0, k - 5))
            return shift_x, shift_y
        return shift
    edge = start_run(case, 0, init_drift=(0.25, 0.0))
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 700
    starts = [first + ROW_PERIOD * k for k in range(20)]
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_RECENTRED, 0xFFFF, None),
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
    ])

    # Run 2 starts at h = 2 with the web 1.9 pixels further right, so every
    # segment of its row 0 is read at a[1:0] = 3 and wins on the middle row's
    # second candidate from the right. Its fit and confidence then take the
    # rightmost candidate's sum, which no other run observes at this
    # alignment.
    image = texture(1113, 10)
    truth = steady(3.9, 0.0, 0.2, 0.0)
    untaken = [index for index, edge in enumerate(hm.simulate(case.stimulus(), WIDTH, NOMINAL_DELAY).transfers)
               if edge < 0]
    edge = start_run(case, case.end, number=2, init_pos=(2.0, 0.2))

    # The words of run 1's image that run 1 never took are held until run 2
    # has started, which discards them while it seeks ref_sof. Offered
    # earlier, they would transfer at an edge set by the register crossing.
    for index in untaken:
        _, sol, sof, data = case.reference[index]
        case.reference[index] = (edge + WRITE_SETTLE, sol, sof, data)
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 1000
    starts = [first + ROW_PERIOD * k for k in range(4)]
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, 0),
        (hm.REG_ROW_COUNT, 0x0000FFFF, 4),
    ])
    return case


def case_gaps():
    # Rows 0 to 9 come at every line gap from 32 to 40 cycles. Reference row
    # 12, which row 11 needs, is held back so that it completes 200 cycles
    # into the 1,000-cycle gap before row 11.
    #
    # Runs 2 and 3 are each requested in the last row of the run before, and
    # their first rows come 64 idle cycles after that row, in the cycle after
    # the run start. Run 2 lies above the image, where every row counts as
    # resident, after run 1 within it. Run 3 lies within the image, none of
    # whose rows has arrived, after run 2. Segment 0 of each first row must
    # take the new run's prediction, as the other segments do.
    case = Case("gaps", 104)
    image = texture(1104, 24)
    truth = steady(-1.25, 0.5, 0.2, 0.0)
    gaps = list(range(32, 41)) + [1500, 1000, 37, 32, 3000, 33]
    edge = start_run(case, 0, init_pos=(-1.25, 0.2), init_drift=(0.5, 0.0))
    first = edge + WRITE_SETTLE + 700
    starts = [first]
    for gap in gaps:
        starts.append(starts[-1] + hm.ROW_BEATS + gap)
    late_row = 12
    late_complete = starts[10] + hm.ROW_BEATS - 1 + 200

    def pacing(row, word):
        if row == late_row:
            return late_complete - (hm.ROW_WORDS - 1) + word
        return late_complete + 1 if row > late_row else 0
    case.image(image, edge + WRITE_SETTLE, pacing=pacing)
    last = rows_at(case, image, starts, truth)
    case.late_row = (late_row, late_complete)

    # run 2, above the image
    case.timed_run_start = True
    start_run(case, starts[-1] - 20, number=2, init_pos=(0.0, -3.0))
    case.read(starts[-1] + 160, hm.REG_ROW_COUNT, 0x0000FFFF, expect=len(starts))
    case.read(starts[-1] + 220, hm.REG_ROWS_DROPPED, 0xFFFF, expect=0)
    gap = hm.RUN_START_IDLE
    starts = [last + 1 + gap + ROW_PERIOD * k for k in range(3)]
    last = rows_at(case, image, starts, steady(-1.25, 0.5, -3.0, 0.0))
    case.read(starts[0] + 300, hm.REG_NOT_RESIDENT, 0xFFFF, expect=0)
    case.read(starts[0] + 360, hm.REG_RECENTRED, 0xFFFF)

    # run 3, within the image
    start_run(case, starts[-1] - 20, number=3, init_pos=(0.0, 0.75))
    first = last + 1 + gap
    case.image(image, first + 100)
    starts = [first + ROW_PERIOD * k for k in range(3)]
    last = rows_at(case, image, starts, steady(0.0, 0.0, 0.75, 0.0))
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
        (hm.REG_RECENTRED, 0xFFFF, None),
        (hm.REG_ROWS_DROPPED, 0xFFFF, 0),
        (hm.REG_ROW_COUNT, 0x0000FFFF, len(starts)),
    ])
    return case


def case_runs():
    # Run 2's ref_sof word is offered straight after run 1's image and must be
    # held until run 2 starts. Run 2 is requested in run 1's last row, and a
    # row 32 cycles later is dropped and holds the start back until its last
    # beat. A core reset in run 2's fourth row ends it, the next two rows are
    # dropped, and run 3 starts from its own image. Run 4's ref_sof word
    # arrives as the fill restarts, and its web drifts up by 1.5 rows per row.
    case = Case("runs", 105)
    images = [texture(seed, rows) for seed, rows in ((1105, 10), (1205, 9), (1305, 10), (1405, 8))]
    truths = [steady(2.0, 0.5, 0.3, 0.0), steady(-3.0, -0.25, 0.6, 0.125), steady(0.5, 0.25, 0.1, 0.0)]

    # run 1
    edge = start_run(case, 0, number=1, init_pos=(2.0, 0.3), init_drift=(0.5, 0.0))
    case.image(images[0], edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 700
    starts = [first + ROW_PERIOD * k for k in range(6)]
    last = rows_at(case, images[0], starts, truths[0])
    case.read(starts[4] + 300, hm.REG_RUN, 0xFFF, expect=0x101)

    # run 2, whose first word waits in the fill's input buffer
    run_write = starts[5] + 100
    start_run(case, run_write - 2 * ACCESS_SPACING, number=2, init_pos=(-3.0, 0.6), init_drift=(-0.25, 0.125))
    case.read(run_write + ACCESS_SPACING, hm.REG_ROW_COUNT, expect=6 | 10 << 16)

    # The dropped row carries a second cam_sol, which starts no row, and the
    # run may start only after its last beat.
    dropped = last + 1 + hm.MIN_LINE_GAP
    case.row(dropped, scan_row(images[0], 6, truths[0](6), case.generator), extra_sol=(200,))
    case.read(dropped + 60, hm.REG_RUN, 0xFFF, expect=0x302)
    run_start = dropped + hm.ROW_BEATS
    case.image(images[1], 0, pacing=lambda row, word: run_start + 100 if row or word else 0)
    case.read(run_start + 300, hm.REG_RUN, 0xFFF, expect=0x902)
    case.read(run_start + 360, hm.REG_ROWS_DROPPED, 0xFFFF, expect=1)
    first = run_start + 1000
    starts = [first + ROW_PERIOD * k for k in range(6)]
    rows_at(case, images[1], starts[:4], truths[1])
    reset_edge = starts[3] + 300
    case.core_reset(reset_edge, CORE_RESET)
    for k in (4, 5):
        case.row(starts[k], scan_row(images[1], k, truths[1](k), case.generator))
    case.read(reset_edge + 100, hm.REG_RUN, 0xFFF, expect=0)
    case.read(starts[5] + 600, hm.REG_ROWS_DROPPED, 0xFFFF, expect=2)

    # run 3 after the reset
    edge = start_run(case, starts[5] + 700, number=3, init_drift=(0.25, 0.0))
    case.image(images[2], edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 700
    starts = [first + ROW_PERIOD * k for k in range(5)]
    last = rows_at(case, images[2], starts, truths[2])
    case.reset_edge = reset_edge

    # Run 4 is requested in run 3's last row and starts 64 cycles after it,
    # while the fill waits for more of run 3's image. Its ref_sof word is
    # offered at the edge at which the fill restarts, one edge after the
    # model's run start, so the word transfers in the restart cycle. The
    # outcome is the same a few edges either way, which the check with a
    # later run start confirms.
    run_write = starts[4] + 100
    start_run(case, run_write - 2 * ACCESS_SPACING, number=4, init_pos=(0.0, 5.75), init_drift=(0.25, -1.5))
    case.read(run_write + ACCESS_SPACING, hm.REG_ROW_COUNT, expect=5 | 10 << 16)
    case.read(run_write + 2 * ACCESS_SPACING, hm.REG_NOT_RESIDENT, 0xFFFF, expect=0)
    run_start = last + hm.RUN_START_IDLE
    case.image(images[3], run_start + RESTART_DELAY, pacing=lambda row, word: run_start + 100 if row or word else 0)

    # A drift of -1.5 rows per row takes the scan back up the reference by
    # half a row per row, so the lowest row needed falls. Base stays, and the
    # segments that need a retired row are not resident. The bow keeps the
    # middle of the web resident.
    def drifting_up(k):
        def shift(pixel):
            across = pixel / hm.ROW_PIXELS
            return 0.25 + 0.25 * k, 4.25 - 1.5 * k + 2.4 * across * (1 - across)
        return shift
    first = run_start + 1800
    last = rows_at(case, images[3], [first + ROW_PERIOD * k for k in range(5)], drifting_up)
    finish(case, last + hm.LATENCY, [
        (hm.REG_ROW_COUNT, 0xFFFFFFFF, 5 | 8 << 16),
        (hm.REG_ROWS_DROPPED, 0xFFFF, 2),
        (hm.REG_NOT_RESIDENT, 0xFFFF, 10),
        (hm.REG_REF_FRAMING, 0xFFFF, 0),
    ])
    return case


def register_reset_end(edge, cycles):
    """Estimated clk edge by which the register side is out of reset."""
    return edge + math.ceil((cycles + 2) * REG_CLK_EDGES) + 4


def pause_reference(case, reset_edge, resume):
    """Stop the source after the word that transfers at reset_edge; the rest waits until resume."""
    transfers = hm.simulate(case.stimulus(), WIDTH, NOMINAL_DELAY).transfers
    if reset_edge not in transfers:
        raise CaseError(f"{case.name}: no reference word transfers at edge {reset_edge}")
    last = transfers.index(reset_edge)
    for index in range(last + 1, len(case.reference)):
        _, sol, sof, data = case.reference[index]
        case.reference[index] = (max(resume, case.reference[index][0]), sol, sof, data)
    return last


def case_resets_traffic():
    # A register-port reset in run 1, a core reset in run 1 and both resets
    # together in run 2, each in mid-row while the fill is moving. The core
    # resets hit at an edge where a reference word transfers, and the source
    # then pauses, so that its next word meets a known state.
    case = Case("resets_traffic", 106)
    images = [texture(1106, 12), texture(1206, 12)]
    truths = [steady(1.0, 0.25, 0.2, 0.0), steady(-0.5, 0.5, 0.4, 0.0)]
    edge = start_run(case, 0, number=1, init_pos=(1.0, 0.2), init_drift=(0.25, 0.0))
    case.image(images[0], edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 700
    starts = [first + ROW_PERIOD * k for k in range(4)]
    rows_at(case, images[0], starts[:3], truths[0])

    # register-port reset alone with a write and a read queued behind it
    reset_edge = starts[1] + 60
    case.register_reset(reset_edge, 8)
    case.write(reset_edge, hm.REG_GAIN, 0x5030)
    case.read(register_reset_end(reset_edge, 8) + 40, hm.REG_GAIN, 0xFFFF, expect=0x5030)
    case.read(starts[2] + 60, hm.REG_ID, expect=0x48520100 | WIDTH)

    # core reset alone, minimum length, at a transfer edge in row 3
    reset_edge = starts[3] + 101
    case.row(starts[3], scan_row(images[0], 3, truths[0](3), case.generator), length=reset_edge - starts[3] + 1)
    after = reset_edge + CORE_RESET + 3
    case.core_reset(reset_edge, CORE_RESET)

    # A cam_sol beat at the last edge of the reset must be ignored. The row
    # in the first cycle after it is dropped, and the cam_sol on its last
    # beat starts no row, so exactly one row is counted. A block that left
    # reset one edge early would count two.
    case.beat(after - 1, 1, 1, 0, 0x5A5A5A5A)
    case.row(after, scan_row(images[0], 4, truths[0](4), case.generator), extra_sol=(hm.ROW_BEATS - 1,))
    case.read(after - 1, hm.REG_GAIN, 0xFFFF, expect=0x4040)
    case.read(after + 100, hm.REG_RUN, 0xFFF, expect=0)
    case.read(after + hm.ROW_BEATS + 60, hm.REG_ROWS_DROPPED, 0xFFFF, expect=1)
    run_write = after + hm.ROW_BEATS + 300
    pause_reference(case, reset_edge, run_write + WRITE_SETTLE)

    # run 2 discards the rest of image 1 while it seeks ref_sof
    start_run(case, run_write - 2 * ACCESS_SPACING, number=2, init_pos=(-0.5, 0.4), init_drift=(0.5, 0.0))
    case.image(images[1], run_write + WRITE_SETTLE)
    transfers = hm.simulate(case.stimulus(), WIDTH, NOMINAL_DELAY).transfers
    sof_edge = transfers[len(images[0]) * hm.ROW_WORDS]
    first = sof_edge + 800
    starts = [first + ROW_PERIOD * k for k in range(3)]
    rows_at(case, images[1], starts[:2], truths[1])

    # both resets together in row 2, at a transfer edge
    reset_edge = starts[2] + 151
    case.row(starts[2], scan_row(images[1], 2, truths[1](2), case.generator), length=reset_edge - starts[2] + 1)
    after = reset_edge + CORE_RESET + 3
    case.core_reset(reset_edge, CORE_RESET)
    case.register_reset(reset_edge, PORT_RESET)
    case.row(after, scan_row(images[1], 3, truths[1](3), case.generator))
    case.read(after - 1, hm.REG_ID, expect=0x48520100 | WIDTH)
    pause_reference(case, reset_edge, after)
    case.resets = (reset_edge, after)
    finish(case, after + hm.ROW_BEATS, [
        (hm.REG_ROWS_DROPPED, 0xFFFF, 1),
        (hm.REG_RUN, 0xFFF, 0),
        (hm.REG_GAIN, 0xFFFF, 0x4040),
    ])
    return case


# BENCH CLOCKS
# The bench starts both clocks together, reg_clk 4.9 ns late, and counts edge
# 0 at the 37th rising edge of clk. The register crossing is taken as a
# two-flop synchronizer each way, which places a reset in a chosen phase of a
# transfer. The outcome checks do not rely on the exact phase except where
# the phase decides it (a write that a core reset meets before it is
# performed, or after reg_req fell).
CLK_PERIOD = 7.407
REG_PERIOD = 20.0
EDGE_ZERO_TIME = 3.704 + 36 * CLK_PERIOD
REG_EDGE_OFFSET = 4.9


def edge_time(edge):
    return EDGE_ZERO_TIME + CLK_PERIOD * edge


def next_reg_edge(time):
    return REG_EDGE_OFFSET + REG_PERIOD * (math.floor((time - REG_EDGE_OFFSET) / REG_PERIOD) + 1)


def next_clk_edge(time):
    return math.floor((time - EDGE_ZERO_TIME) / CLK_PERIOD) + 1


def transfer_phases(edge):
    """Reset edges in the four phases of a transfer that starts at clk edge `edge`."""
    raised = next_reg_edge(edge_time(edge))
    performed = next_clk_edge(raised + 2 * REG_PERIOD) + 3
    acknowledged = next_reg_edge(edge_time(performed)) + 2 * REG_PERIOD
    withdrawn = acknowledged + 1.5 * REG_PERIOD + 1
    after_acknowledge = next_clk_edge(acknowledged + 1)
    if edge_time(after_acknowledge) + 1 >= withdrawn - 2:
        after_acknowledge = next_clk_edge(acknowledged + 0.5)
    phases = (performed - 3, performed + 1, after_acknowledge, next_clk_edge(withdrawn + 5))
    if not edge_time(phases[1]) + 1 < acknowledged < edge_time(phases[2]) + 1 < withdrawn:
        raise CaseError(f"no reset edge between reg_ack and the fall of reg_req for the access at {edge}")
    return phases, performed


def case_resets_transfer():
    # The run-start write is met by a long register-port reset after the core
    # performed it, so the requester's repeat arrives once rows are filled and
    # must be ignored. Then a register-port reset and a core reset meet
    # transfers in each phase.
    case = Case("resets_transfer", 107)
    image = texture(1107, 12)
    truth = steady(0.75, 0.25, 0.3, 0.0)
    case.write(0, hm.REG_INIT_POS, 12 | 5 << 16)
    case.write(ACCESS_SPACING, hm.REG_INIT_DRIFT, 4)
    run_write = 340                      # INIT writes are performed before it at any delay
    long_reset = 200
    phases, performed = transfer_phases(run_write)
    reset_edge = phases[1]
    repeat = register_reset_end(reset_edge, long_reset) + 12
    case.write(run_write, hm.REG_RUN, 1, performs=[performed, repeat])
    case.register_reset(reset_edge, long_reset)
    case.image(image, run_write + WRITE_SETTLE)
    case.read(repeat + 100, hm.REG_RUN, 0xFFF, expect=0x901)
    first = run_write + WRITE_SETTLE + 800
    starts = [first + ROW_PERIOD * k for k in range(6)]
    last = rows_at(case, image, starts, truth)

    # register-port reset in each phase of a GAIN write
    gains = (0x3850, 0x4838, 0x2860, 0x5048)
    for row, (phase, gain) in enumerate(zip(range(4), gains), start=1):
        access = starts[row] + 100
        reset_edge = transfer_phases(access)[0][phase]
        case.write(access, hm.REG_GAIN, gain)
        case.register_reset(reset_edge, PORT_RESET)
        case.read(register_reset_end(reset_edge, PORT_RESET) + 40, hm.REG_GAIN, 0xFFFF, expect=gain)
    case.read(last - 150, hm.REG_RUN, 0xFFF, expect=0x101)

    # core reset before a write is performed: it lands after the reset, and
    # the camera, the source and the register port all act in the first cycle
    access = last + 300
    reset_edge = transfer_phases(access)[0][0]
    after = reset_edge + CORE_RESET + 3
    case.write(access, hm.REG_GAIN, 0x2A55, performs=[after + 10], settle=False)
    case.core_reset(reset_edge, CORE_RESET)
    case.row(after, scan_row(image, 6, truth(6), case.generator))
    case.reference.append((after, 0, 1, 0))
    case.read(after + 100, hm.REG_GAIN, 0xFFFF, expect=0x2A55)

    # core reset after the core performed a read, before reg_ack
    edge = after + 400
    phases, performed = transfer_phases(edge)
    case.read(edge, hm.REG_ID, performs=[performed], expect=0x48520100 | WIDTH)
    case.core_reset(phases[1], CORE_RESET)

    # core reset after reg_ack rose and after reg_req fell: the write is not repeated
    edge += 400
    for phase, gain in ((2, 0x1357), (3, 0x2468)):
        phases, performed = transfer_phases(edge)
        case.write(edge, hm.REG_GAIN, gain, performs=[performed])
        case.core_reset(phases[phase], CORE_RESET)
        case.read(edge + 100, hm.REG_GAIN, 0xFFFF, expect=0x4040)
        edge += 400
    finish(case, edge, [
        (hm.REG_ROWS_DROPPED, 0xFFFF, 0),
        (hm.REG_RUN, 0xFFF, 0),
    ])
    return case


def inject(case, row_start, segment, mask):
    """Arm an injection after the segment's write in this row, for its write in the next."""
    edge = row_start + 8 * segment + hm.STORE_WRITE_CYCLE - 2 * ACCESS_SPACING + 10
    edge = max(edge, row_start + 20)
    case.write(edge, hm.REG_INJECT_LO, mask & 0xFFFFFFFF)
    case.write(edge + ACCESS_SPACING, hm.REG_INJECT_HI, mask >> 32)
    control = edge + 2 * ACCESS_SPACING
    if control <= row_start + 8 * segment + hm.STORE_WRITE_CYCLE:
        raise CaseError(f"{case.name}: injection control for segment {segment} comes too early")
    case.write(control, hm.REG_INJECT_CTRL, 0x100 | segment)
    return control


def case_secded():
    # A double flip in segment 1, which takes segment 0's word, then single
    # flips in a data bit and a check bit and double flips in segments 33, 0
    # and 47, on segments whose state is well away from zero shift. The flip
    # in segment 1 moves pos_x by 4 pixels, so a replacement from its own
    # word would show.
    case = Case("secded", 108)
    image = texture(1108, 26)
    truth = steady(3.0, 0.5, 1.3, 0.25, bow=2.0)
    edge = start_run(case, 0, init_pos=(3.0, 1.3), init_drift=(0.5, 0.25))
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 1100
    starts = [first + ROW_PERIOD * k for k in range(14)]
    last = rows_at(case, image, starts, truth)

    injections = [
        (1, 1, 1 << 6 | 1 << 58),        # pos_x bit 6 and a check bit
        (3, 20, 1 << 3),                 # pos_x bit 3
        (5, 0, 1 << 62),                 # check bit
        (7, 33, 1 << 30 | 1 << 45),      # pos_y and var_y bits
        (9, 0, 1 << 8 | 1 << 59),        # pos_x bit and a check bit
        (11, 47, 1 << 56 | 1 << 63),     # spare data bit and a check bit
    ]
    for row, segment, mask in injections:
        control = inject(case, starts[row], segment, mask)
        case.read(control + ACCESS_SPACING, hm.REG_INJECT_CTRL, 0x13F, expect=0x100 | segment)
        case.read(starts[row + 1] + 8 * segment + 100, hm.REG_INJECT_CTRL, 0x100, expect=0)
    finish(case, last + hm.LATENCY, [
        (hm.REG_ECC_CORRECTED, 0xFFFF, 2),
        (hm.REG_ECC_UNCORRECTABLE, 0xFFFF, 4),
        (hm.REG_NOT_RESIDENT, 0xFFFF, 0),
    ])
    return case


def case_lost_segment():
    # The first 36 reference pixels are blank (zero, like the words left of
    # the image), so segment 0 never measures and coasts at its drift. The vertical drift goes from -0.5 to 0 at row 8,
    # segment 0 falls behind the stripe, and with re-centring on low
    # confidence disabled only non-residency brings it back.
    case = Case("lost_segment", 109)
    image = texture(1109, 24, blank_columns=36, blank_level=0)

    def truth(k):
        return steady(1.5, 0.0, 2.0 - 0.5 * min(k, 8), 0.0)(0)
    edge = start_run(case, 0, init_pos=(1.5, 2.5), init_drift=(0.0, -0.5), conf=0x0010)
    case.image(image, edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + 1400
    starts = [first + ROW_PERIOD * k for k in range(18)]
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
        (hm.REG_RECENTRED, 0xFFFF, None),
    ])

    # Run 2 has every register at its reset value and a static scene with a
    # grey margin of 200 over pixels 0 to 37 and a band of vertical lines over
    # pixels 1000 to 1199. Segments 0 and 32 to 36 see no vertical structure,
    # so their rows tie, and only they may be flagged.
    image = texture(1209, 34)
    lines = texture(1309, 1)[0]
    for line in image:
        line[:38] = bytes([200]) * 38
        line[1000:1200] = lines[1000:1200]
    static_run(case, image, 2, 30, (0.0, 0.0), {0, 32, 33, 34, 35, 36}, conf=hm.RESET_VALUES[hm.REG_CONF])

    # Run 3, again at the registers' reset values, is a static scene seen at
    # +1.3 pixels and -0.3 rows with a band of vertical lines over pixels 134
    # to 237, each column a random grey level. Segment 4 holds six textured
    # pixels beside 26 of the band, too few to measure its vertical shift
    # confidently. Only segments 4 to 7, which touch the band, may be
    # flagged; every other segment keeps its track and stays resident.
    image = texture(1400, 30)
    lines = random.Random(1401).randbytes(hm.ROW_PIXELS)
    for line in image:
        line[134:238] = lines[134:238]
    static_run(case, image, 3, 24, (1.3, -0.3), {4, 5, 6, 7})

    # Run 4, again at the reset values, is a static scene on value noise of
    # contrast 70 with knots 5 pixels and 5 rows apart, seen at -0.6 pixels
    # and +0.5 rows without camera noise. Every fifth row has almost no
    # vertical gradient, and in it most segments are low confidence. They
    # coast on their state, and every segment stays resident in all 40 rows.
    image = value_noise(1505, 46, 70)
    static_run(case, image, 4, 40, (-0.6, 0.5), None, noise=0)

    # Run 5, again at the reset values, is scene 132 of make edge-scenes at
    # W = 7: value noise of contrast 35 drawn 2,080 pixels wide, whose pixels
    # 16 to 2,063 are the reference, seen at -1.42 pixels and +0.39 rows with
    # the texture continuing past both edges. Segment 0 sees the web left of
    # the reference, where its window reads zero words, so it is no source
    # for re-centring; every other segment stays resident in all 40 rows.
    image = value_noise(3000 + 200 * 7 + 132, 48, 35, width=hm.ROW_PIXELS + 32)
    static_run(case, image, 5, 40, (-1.42, 0.39), None, noise=0, offset=16, exempt={0})
    return case


def static_run(case, image, number, rows, shift, segments, conf=None, noise=2, offset=0, exempt=frozenset()):
    """A later run of a static scene in which only the given segments may be flagged.

    With segments None, every segment but the exempt ones must stay resident
    instead, and any segment may be low confidence or re-centred. With an
    offset, image is wider than a row: its pixels offset to offset + 2047
    are the reference, and the camera sees the whole of it.

    The words of the earlier run's image that it never took are held until
    this run has started, which discards them while it seeks ref_sof.
    """
    untaken = [index for index, edge in enumerate(hm.simulate(case.stimulus(), WIDTH, NOMINAL_DELAY).transfers)
               if edge < 0]
    edge = start_run(case, case.end, number=number, conf=conf)
    for index in untaken:
        _, sol, sof, data = case.reference[index]
        case.reference[index] = (edge + WRITE_SETTLE, sol, sof, data)
    case.image([line[offset:offset + hm.ROW_PIXELS] for line in image], edge + WRITE_SETTLE)
    first = edge + WRITE_SETTLE + len(untaken) + 700
    starts = [first + ROW_PERIOD * k for k in range(rows)]
    last = rows_at(case, image, starts, steady(shift[0], 0.0, shift[1], 0.0), noise=noise, offset=offset)
    if segments is None:
        case.resident.append((first, starts[-1], exempt))
    else:
        case.structureless.append((first, starts[-1], segments))
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
        (hm.REG_RECENTRED, 0xFFFF, None),
    ])


def case_underrun_framing():
    # Dropped rows: one before the run, one without cam_sof, one after a
    # 31-cycle gap. The first row comes 300 cycles after ref_sof, so only the
    # segments checked after reference row 1 completes are resident, and
    # reference row 6 completes 200 cycles into camera row 5. Row 2 carries a
    # beat with cam_valid low and a second cam_sol, row 3 a cam_sof, and
    # reference rows 8 and 9 a missing and an extra ref_sol.
    case = Case("underrun_framing", 110)
    image = texture(1110, 16)
    truth = steady(0.5, 0.25, 0.2, 0.0)
    scans = {k: scan_row(image, k, truth(k), case.generator) for k in range(10)}
    case.write(0, hm.REG_INIT_POS, 8 | 3 << 16)
    case.write(ACCESS_SPACING, hm.REG_INIT_DRIFT, 4)
    case.row(20, scans[0])
    run_write = 600
    case.write(run_write, hm.REG_RUN, 1)
    case.row(1050, scans[0])
    sof_edge = 1300

    starts = [1600 + ROW_PERIOD * k for k in range(4)]
    short = starts[3] + hm.ROW_BEATS + 31
    starts.append(short + hm.ROW_BEATS + 39)
    starts += [starts[4] + ROW_PERIOD * k for k in range(1, 6)]
    late_complete = starts[5] + 200

    def pacing(row, word):
        if row == 6:
            return late_complete - (hm.ROW_WORDS - 1) + word
        return late_complete + 1 if row > 6 else 0
    case.image(image, sof_edge, pacing=pacing, framing={(8, 0), (9, 77)})

    for k, start in enumerate(starts):
        if k == 2:
            case.row(start, scans[k], invalid=(100,), extra_sol=(300,), truth=truth(k))
        else:
            case.row(start, scans[k], sof=k in (0, 3), truth=truth(k))
    case.row(short, scans[4])
    case.beat(starts[-1] + hm.ROW_BEATS + 5, 1, 0, 0, 0x12345678)

    finish(case, starts[-1] + hm.ROW_BEATS + hm.LATENCY, [
        (hm.REG_ROWS_DROPPED, 0xFFFF, 3),
        (hm.REG_CAM_FRAMING, 0xFFFF, 3),
        (hm.REG_REF_FRAMING, 0xFFFF, 2),
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
        (hm.REG_RECENTRED, 0xFFFF, None),
        (hm.REG_ROW_COUNT, 0xFFFFFFFF, None),
    ])
    return case


def case_registers():
    # Reset values and read-back first, then parameter writes in mid-row that
    # take effect from the next row, INIT writes that wait for the next run,
    # a repeated run number, and counters cleared before a reference underrun.
    case = Case("registers", 111)
    image = texture(1111, 24)
    truth = steady(-0.75, 0.5, 0.3, 0.0)
    identity = 0x48520100 | WIDTH

    # reset values
    edge = 0
    reads = [(hm.REG_ID, 0xFFFFFFFF, identity), (hm.REG_RUN, 0xFFF, 0)]
    reads += [(address, hm.FIELD_MASKS[address], value) for address, value in hm.RESET_VALUES.items()]
    reads += [(address, 0xFFFF, 0) for address in hm.COUNTERS]
    reads += [(hm.REG_ROW_COUNT, 0xFFFFFFFF, 0), (0x0D, 0xFFFFFFFF, 0), (0x20, 0xFFFFFFFF, 0), (0xFF, 0xFFFFFFFF, 0)]
    for address, mask, value in reads:
        case.read(edge, address, mask, expect=value)
        edge += ACCESS_SPACING

    # read-back, read-only and unmapped writes
    for address, data, expect in ((hm.REG_INJECT_LO, 0xA5A5F00F, 0xA5A5F00F), (hm.REG_INJECT_HI, 0x0F0F5A5A, 0x0F0F5A5A),
                                  (hm.REG_INJECT_CTRL, 0x3F, 0x3F), (hm.REG_ID, 0, identity),
                                  (hm.REG_ROW_COUNT, 0xFFFFFFFF, 0), (0x0E, 0xFFFFFFFF, 0)):
        mask = hm.FIELD_MASKS.get(address, 0xFFFFFFFF)
        case.write(edge, address, data)
        case.read(edge + ACCESS_SPACING, address, mask, expect=expect)
        edge += 2 * ACCESS_SPACING
    case.write(edge, hm.REG_INJECT_CTRL, 0)
    edge += ACCESS_SPACING

    edge = start_run(case, edge, init_pos=(-0.75, 0.3), init_drift=(0.5, 0.0))
    run_write = edge - ACCESS_SPACING
    case.read(run_write + 300, hm.REG_RUN, 0xFFF, expect=0xD01)
    case.image(image, run_write + 600)
    first = run_write + 600 + 700
    starts = [first + ROW_PERIOD * k for k in range(15)]
    case.read(first - 300, hm.REG_RUN, 0xFFF, expect=0x901)

    # parameter writes in mid-row, read back in the same row
    writes = {
        2: (hm.REG_GAIN, 0x3060),
        4: (hm.REG_MEAS_NOISE_X, 0x01020408),
        5: (hm.REG_PROC_NOISE, 0x0403),
        6: (hm.REG_CONF, 0x01C0),
        7: (hm.REG_INIT_VAR, 0x1010),
        8: (hm.REG_MEAS_NOISE_Y, 0x04081020),
        9: (hm.REG_CONF, 0x0318),
        10: (hm.REG_RUN, 1),
    }
    for row, (address, data) in writes.items():
        case.write(starts[row] + 100, address, data)
        if address != hm.REG_RUN:
            case.read(starts[row] + 160, address, hm.FIELD_MASKS[address], expect=data)
    case.write(starts[7] + 220, hm.REG_INIT_POS, 0x00200100)
    case.read(starts[10] + 220, hm.REG_RUN, 0xFFF, expect=0x101)
    case.read(starts[3] + 100, hm.REG_ID, expect=identity)
    case.read(starts[3] + 160, hm.REG_CAM_FRAMING, 0xFFFF, expect=0)

    # counters cleared in a quiet row, then counted over an underrun in row 13
    case.write(starts[11] + 100, hm.REG_RECENTRED, 0)
    case.write(starts[11] + 160, hm.REG_NOT_RESIDENT, 0)
    case.read(starts[11] + 400, hm.REG_NOT_RESIDENT, 0xFFFF, expect=0)
    late_complete = starts[13] + 150
    late_row = 14
    for word in range(hm.ROW_WORDS * late_row, len(case.reference)):
        row, column = divmod(word, hm.ROW_WORDS)
        earliest = late_complete - (hm.ROW_WORDS - 1) + column if row == late_row else late_complete + 1
        _, sol, sof, data = case.reference[word]
        case.reference[word] = (earliest, sol, sof, data)
    last = rows_at(case, image, starts, truth)
    finish(case, last + hm.LATENCY, [
        (hm.REG_NOT_RESIDENT, 0xFFFF, None),
        (hm.REG_RECENTRED, 0xFFFF, None),
        (hm.REG_ROW_COUNT, 0xFFFF, 15),
        (hm.REG_INIT_POS, 0x0FFF0FFF, 0x00200100),
    ])
    return case


CASE_BUILDERS = [case_workload, case_residues, case_long_run, case_drift_limits, case_gaps, case_runs,
                 case_resets_traffic, case_resets_transfer, case_secded, case_lost_segment, case_underrun_framing,
                 case_registers]


def build(builder):
    case = builder()
    check_layout(case)
    stimulus, results = evaluate(case)
    write_case(case, stimulus, results)
    return summary(case, results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    builders = [builder for builder in CASE_BUILDERS
                if not arguments.names or builder.__name__[5:] in arguments.names]
    try:
        if arguments.jobs > 1:
            with multiprocessing.Pool(min(arguments.jobs, 2)) as pool:
                for text in pool.imap(build, builders):
                    print(text)
        else:
            for builder in builders:
                print(build(builder))
    except CaseError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
