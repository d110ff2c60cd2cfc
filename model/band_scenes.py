"""Random static scenes with a band of vertical lines, run through the model.

Each scene starts a run at the registers' reset values (INIT 0), offers the
reference one word a cycle and sends 24 camera rows at a period of 544
cycles. The reference is the case generator's smooth texture with a band of
vertical lines (each column a random grey level, the same in every row) at a
random place and 96 to 200 pixels wide. The camera sees it at a random static
shift within H - 1.5 pixels and half a row.

A scene loses the field when, in some row, more than half of the segments
clear of the band are not resident, or when at the last row their mean
vertical error exceeds one row. The script prints every such scene and a
count, and exits 1 if any scene loses the field.

  python3 model/band_scenes.py --width 7 --scenes 150 [--jobs 8] [--model DIR]

--model takes the model module from another directory, to run the same
scenes through another version of the model.
"""
import argparse
import multiprocessing
import random
import sys

from scene_models import load



def scenes(width, count):
    half = (width - 1) // 2
    generator = random.Random(77 + width)
    for index in range(count):
        band_width = generator.randint(96, 200)
        first = generator.randint(0, 2047 - band_width)
        shift_x = round(generator.uniform(-(half - 1.5), half - 1.5), 2)
        shift_y = round(generator.uniform(-0.5, 0.5), 2)
        yield index, width, first, first + band_width - 1, shift_x, shift_y


def run_scene(arguments):
    model_dir, (index, width, first, last, shift_x, shift_y) = arguments
    hm, gc = load(model_dir)
    seed = 100 + index
    case = gc.Case("scene", seed)
    image = gc.texture(seed + 1000, 30)
    lines = bytes(random.Random(seed + 2000).randrange(256) for _ in range(hm.ROW_PIXELS))
    for line in image:
        line[first:last + 1] = lines[first:last + 1]
    edge = gc.start_run(case, 0)
    case.image(image, edge + gc.WRITE_SETTLE)
    start = edge + gc.WRITE_SETTLE + 700
    starts = [start + gc.ROW_PERIOD * k for k in range(24)]
    end = gc.rows_at(case, image, starts, gc.steady(shift_x, 0.0, shift_y, 0.0))
    gc.finish(case, end + hm.LATENCY)
    results = hm.simulate(case.stimulus(), width, gc.NOMINAL_DELAY)
    clear = [segment for segment in range(hm.SEGMENTS)
             if hm.SEGMENT_PIXELS * segment + hm.SEGMENT_PIXELS - 1 < first or hm.SEGMENT_PIXELS * segment > last]
    if len(results.rows) != 24:
        raise SystemExit(f"scene {index}: {len(results.rows)} rows processed, 24 sent")
    worst = max(sum(not record.segments[segment].resident for segment in clear) for record in results.rows)
    final = results.rows[-1]
    error = sum(abs(final.segments[segment].state.pos_y / 16 - shift_y) for segment in clear) / len(clear)
    return index, first, last, shift_x, shift_y, len(clear), worst, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=7)
    parser.add_argument("--scenes", type=int, default=150)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--model", default="")
    arguments = parser.parse_args()
    jobs = [(arguments.model, scene) for scene in scenes(arguments.width, arguments.scenes)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = pool.map(run_scene, jobs)
    lost = 0
    for index, first, last, shift_x, shift_y, clear, worst, error in outcomes:
        if 2 * worst > clear or error > 1.0:
            lost += 1
            print(f"scene {index:3d}: band {first} to {last}, shift {shift_x:+.2f} px {shift_y:+.2f} rows: "
                  f"up to {worst} of {clear} segments clear of the band not resident, "
                  f"last row {error:.2f} rows off on average")
    print(f"W = {arguments.width}: {lost} of {len(outcomes)} scenes lose the field")
    sys.exit(1 if lost else 0)


if __name__ == "__main__":
    main()
