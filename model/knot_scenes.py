"""Random scenes on value noise, whose vertical gradient vanishes every fifth row, run through the model.

Each scene starts a run at the registers' reset values, offers the reference
one word a cycle and sends 40 camera rows at a period of 544 cycles, seen
without camera noise.

- Static scenes: value noise with knots 5 pixels and 5 rows apart
  (generate_cases.value_noise) at a random contrast of 30 to 100 grey
  levels, seen at a random static shift within H - 1.5 pixels and 0.3 to 0.5
  row either way. In every knot row most segments are low confidence.
- Drift scenes: the sum of two such value noises (knots 5 and 2 apart,
  weights 0.65 and 0.35, contrast 255) drifting down by half a row per row,
  the plan's limit, with INIT_POS.y -0.5 and INIT_DRIFT.y +0.5.

A scene fails when any segment is not resident in any row, or when at the
last row the mean vertical error exceeds one row. The script prints every
such scene and a count, and exits 1 if any scene fails.

With --continued the camera sees the texture continue past both edges of
the reference, as a printed web does, instead of zeros: the noise is drawn
2,080 pixels wide from the scene's seed, its pixels 16 to 2,063 are the
reference, and the camera samples it at pixel + 16 + shift. The segment at
the edge that the scene moves towards (63 for a positive horizontal shift,
0 for a negative one) sees the web beyond the reference, where its window
reads zero words, so it is exempt. A scene then fails when any other
segment is not resident in any row from row 2, or when in any row from row
10 the mean error over the other segments exceeds one pixel or one row.

  python3 model/knot_scenes.py --width 7 --scenes 150 --drift-scenes 50 [--continued] [--jobs 8] [--model DIR]

--model takes the model module from another directory, to run the same
scenes through another version of the model.
"""
import argparse
import multiprocessing
import random
import sys

from scene_models import load

ROWS = 40
MARGIN = 16      # pixels drawn beyond each edge of the reference with --continued


def scenes(width, count, drift_count):
    half = (width - 1) // 2
    generator = random.Random(91 + width)
    for index in range(count):
        contrast = generator.randint(30, 100)
        shift_x = round(generator.uniform(-(half - 1.5), half - 1.5), 2)
        shift_y = round(generator.choice((-1, 1)) * generator.uniform(0.3, 0.5), 2)
        yield "static", index, width, contrast, shift_x, shift_y
    for index in range(drift_count):
        shift_x = round(generator.uniform(-(half - 1.5), half - 1.5), 2)
        yield "drift", index, width, 255, shift_x, 0.0


def run_scene(arguments):
    model_dir, continued, (kind, index, width, contrast, shift_x, shift_y) = arguments
    hm, gc = load(model_dir)
    seed = (3000 if kind == "static" else 4000) + 200 * width + index
    case = gc.Case("scene", seed)
    draw_width = hm.ROW_PIXELS + 2 * MARGIN if continued else hm.ROW_PIXELS
    if kind == "static":
        image = gc.value_noise(seed, ROWS + 8, contrast, width=draw_width)
        truth = gc.steady(shift_x, 0.0, shift_y, 0.0)
        edge = gc.start_run(case, 0)
    else:
        image = gc.value_noise(seed, ROWS + ROWS // 2 + 8, contrast, ((5, 0.65), (2, 0.35)), width=draw_width)
        truth = gc.steady(shift_x, 0.0, 0.0, 0.5)
        edge = gc.start_run(case, 0, init_pos=(0.0, -0.5), init_drift=(0.0, 0.5))
    offset = MARGIN if continued else 0
    case.image([line[offset:offset + hm.ROW_PIXELS] for line in image], edge + gc.WRITE_SETTLE)
    start = edge + gc.WRITE_SETTLE + 700
    starts = [start + gc.ROW_PERIOD * k for k in range(ROWS)]
    end = gc.rows_at(case, image, starts, truth, noise=0, offset=offset)
    gc.finish(case, end + hm.LATENCY)
    results = hm.simulate(case.stimulus(), width, gc.NOMINAL_DELAY)
    if len(results.rows) != ROWS:
        raise SystemExit(f"{kind} scene {index}: {len(results.rows)} rows processed, {ROWS} sent")
    low = sum(entry.low for record in results.rows for entry in record.segments)
    if not continued:
        lost = [sum(not entry.resident for entry in record.segments) for record in results.rows]
        final = truth(ROWS - 1)(0)[1]
        error = sum(abs(entry.state.pos_y / 16 - final) for entry in results.rows[-1].segments) / hm.SEGMENTS
        failure = f"{sum(lost)} segment rows not resident, up to {max(lost)} in a row, " \
                  f"last row {error:.2f} rows off on average" if sum(lost) or error > 1.0 else ""
        return kind, index, contrast, shift_x, shift_y, low, failure
    exempt = {hm.SEGMENTS - 1} if shift_x > 0 else {0} if shift_x < 0 else set()
    others = [segment for segment in range(hm.SEGMENTS) if segment not in exempt]
    problems = []
    for k, record in enumerate(results.rows):
        lost = [segment for segment in others if not record.segments[segment].resident]
        if k >= 2 and lost:
            problems.append(f"row {k}: segments {lost} not resident")
        errors_x = []
        errors_y = []
        for segment in others:
            true_x, true_y = truth(k)(hm.SEGMENT_PIXELS * segment + hm.SEGMENT_PIXELS // 2)
            state = record.segments[segment].state
            errors_x.append(abs(state.pos_x / 16 - true_x))
            errors_y.append(abs(state.pos_y / 16 - true_y))
        mean_x = sum(errors_x) / len(others)
        mean_y = sum(errors_y) / len(others)
        if k >= 10 and (mean_x > 1.0 or mean_y > 1.0):
            problems.append(f"row {k}: mean error {mean_x:.2f} px {mean_y:.2f} rows")
    failure = ""
    if problems:
        failure = f"{len(problems)} failing rows, first {problems[0]}"
    return kind, index, contrast, shift_x, shift_y, low, failure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=7)
    parser.add_argument("--scenes", type=int, default=150)
    parser.add_argument("--drift-scenes", type=int, default=50)
    parser.add_argument("--continued", action="store_true")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--model", default="")
    arguments = parser.parse_args()
    jobs = [(arguments.model, arguments.continued, scene)
            for scene in scenes(arguments.width, arguments.scenes, arguments.drift_scenes)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = pool.map(run_scene, jobs)
    failed = 0
    low_total = 0
    for kind, index, contrast, shift_x, shift_y, low, failure in outcomes:
        low_total += low
        if failure:
            failed += 1
            print(f"{kind} scene {index:3d}: contrast {contrast}, shift {shift_x:+.2f} px {shift_y:+.2f} rows: {failure}")
    rows = len(outcomes) * ROWS * 64
    drawn = "texture continued past the edges" if arguments.continued else "zeros past the edges"
    print(f"W = {arguments.width}, {drawn}: {failed} of {len(outcomes)} scenes lose a segment or the field "
          f"({low_total} of {rows} segment rows low confidence)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
