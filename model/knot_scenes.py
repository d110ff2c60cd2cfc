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

  python3 model/knot_scenes.py --width 7 --scenes 150 --drift-scenes 50 [--jobs 8] [--model DIR]

--model takes the model module from another directory, to run the same
scenes through another version of the model.
"""
import argparse
import multiprocessing
import random
import sys

from scene_models import load

ROWS = 40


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
    model_dir, (kind, index, width, contrast, shift_x, shift_y) = arguments
    hm, gc = load(model_dir)
    seed = (3000 if kind == "static" else 4000) + 200 * width + index
    case = gc.Case("scene", seed)
    if kind == "static":
        image = gc.value_noise(seed, ROWS + 8, contrast)
        truth = gc.steady(shift_x, 0.0, shift_y, 0.0)
        edge = gc.start_run(case, 0)
        last_shift = shift_y
    else:
        image = gc.value_noise(seed, ROWS + ROWS // 2 + 8, contrast, ((5, 0.65), (2, 0.35)))
        truth = gc.steady(shift_x, 0.0, 0.0, 0.5)
        edge = gc.start_run(case, 0, init_pos=(0.0, -0.5), init_drift=(0.0, 0.5))
        last_shift = 0.5 * (ROWS - 1)
    case.image(image, edge + gc.WRITE_SETTLE)
    start = edge + gc.WRITE_SETTLE + 700
    starts = [start + gc.ROW_PERIOD * k for k in range(ROWS)]
    end = gc.rows_at(case, image, starts, truth, noise=0)
    gc.finish(case, end + hm.LATENCY)
    results = hm.simulate(case.stimulus(), width, gc.NOMINAL_DELAY)
    if len(results.rows) != ROWS:
        raise SystemExit(f"{kind} scene {index}: {len(results.rows)} rows processed, {ROWS} sent")
    lost = [sum(not entry.resident for entry in record.segments) for record in results.rows]
    low = sum(entry.low for record in results.rows for entry in record.segments)
    final = results.rows[-1]
    error = sum(abs(entry.state.pos_y / 16 - last_shift) for entry in final.segments) / hm.SEGMENTS
    return kind, index, contrast, shift_x, shift_y, sum(lost), max(lost), low, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=7)
    parser.add_argument("--scenes", type=int, default=150)
    parser.add_argument("--drift-scenes", type=int, default=50)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--model", default="")
    arguments = parser.parse_args()
    jobs = [(arguments.model, scene)
            for scene in scenes(arguments.width, arguments.scenes, arguments.drift_scenes)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = pool.map(run_scene, jobs)
    failed = 0
    low_total = 0
    for kind, index, contrast, shift_x, shift_y, lost, worst, low, error in outcomes:
        low_total += low
        if lost or error > 1.0:
            failed += 1
            print(f"{kind} scene {index:3d}: contrast {contrast}, shift {shift_x:+.2f} px {shift_y:+.2f} rows: "
                  f"{lost} segment rows not resident, up to {worst} in a row, "
                  f"last row {error:.2f} rows off on average")
    rows = len(outcomes) * ROWS * 64
    print(f"W = {arguments.width}: {failed} of {len(outcomes)} scenes lose a segment or the field "
          f"({low_total} of {rows} segment rows low confidence)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
