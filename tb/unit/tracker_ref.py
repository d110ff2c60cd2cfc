#!/usr/bin/env python3
import argparse
import random

# STATE WORD
FIELDS = [("pos_x", 12, True), ("drift_x", 8, True), ("var_x", 7, False),
          ("pos_y", 12, True), ("drift_y", 6, True), ("var_y", 7, False),
          ("low_count", 3, False), ("confident", 1, False)]
AXES = {"x": (8, 9), "y": (6, 5)}  # drift bits, measurement offset bits


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def pack(state):
    word = 0
    shift = 0
    for name, bits, _ in FIELDS:
        word |= (state[name] & ((1 << bits) - 1)) << shift
        shift += bits
    return word


def unpack(word):
    state = {}
    shift = 0
    for name, bits, signed in FIELDS:
        value = (word >> shift) & ((1 << bits) - 1)
        if signed and value >> (bits - 1):
            value -= 1 << bits
        state[name] = value
        shift += bits
    return state


# HSIAO (64,57)
def hsiao_columns():
    columns = []
    for weight in (3, 5, 7):
        columns += [value for value in range(1, 128) if bin(value).count("1") == weight]
    return columns


COLUMNS = hsiao_columns()


def encode(data):
    check = 0
    for position, column in enumerate(COLUMNS):
        if (data >> position) & 1:
            check ^= column
    return data | (check << 57)


def decode(code):
    data = code & ((1 << 57) - 1)
    syndrome = (encode(data) >> 57) ^ (code >> 57)
    single = bin(syndrome).count("1") % 2 == 1
    double = syndrome != 0 and not single
    if syndrome in COLUMNS:
        data ^= 1 << COLUMNS.index(syndrome)
    return data, single, double


# TRACKER
COVERAGE = dict.fromkeys(["pv_clamped", "s_zero", "s_clamped", "gain_256", "position_saturated",
                          "drift_saturated", "segment_0_recentred", "none_confident", "retire_clamped"], 0)

RECIP = [65535] + [min(65535, 65536 // value) for value in range(1, 256)]


def centre(pos, drift):
    return (sat(pos + drift, 12) + 8) >> 4


def update_row(above, measurements, params, init, k):
    new = []
    flags = []
    for segment in range(64):
        a = above[segment]
        resident, edge, offsets, conf_raw, flat = measurements[segment]
        valid = resident and not edge
        conf = conf_raw if valid else 0
        low = (not valid) or conf < params["threshold"] or flat["y"]
        low_count = min(7, a["low_count"] + 1) if low else 0
        recentre = (not resident) or (params["recentre"] != 0 and low_count >= params["recentre"])
        state = {}
        for axis, (drift_bits, _) in AXES.items():
            pos_a = a["pos_" + axis]
            drift_a = a["drift_" + axis]
            pred = sat(pos_a + drift_a, 12)
            pv = min(127, a["var_" + axis] + params["proc_" + axis])
            COVERAGE["pv_clamped"] += a["var_" + axis] + params["proc_" + axis] > 127
            if segment == 0:
                prior, prior_v = pred, pv
            else:
                left = new[segment - 1]
                g = params["gain_left"]
                prior = sat(pred + ((g * (left["pos_" + axis] - pred)) >> 8), 12)
                prior_v = pv + ((g * (left["var_" + axis] - pv)) >> 8)
            if valid and not flat[axis]:
                noise = params["meas_" + axis][conf >> 6]
                s = min(255, prior_v + noise)
                COVERAGE["s_clamped"] += prior_v + noise > 255
                if s == 0:
                    s = 1
                    COVERAGE["s_zero"] += 1
                gain = min(256, (prior_v * RECIP[s] + 128) >> 8)
                COVERAGE["gain_256"] += gain == 256
            else:
                gain = 0
            measured = 16 * ((pred + 8) >> 4) + offsets[axis]
            raw_pos = prior + ((gain * (measured - prior)) >> 8)
            pos = sat(raw_pos, 12)
            var = prior_v - ((gain * prior_v) >> 8)
            raw_drift = drift_a + ((params["gain_drift"] * ((pos - pos_a) - drift_a)) >> 8)
            drift = sat(raw_drift, drift_bits)
            COVERAGE["position_saturated"] += raw_pos != pos
            COVERAGE["drift_saturated"] += raw_drift != drift and not recentre
            if recentre:
                if segment > 0:
                    pos = new[segment - 1]["pos_" + axis]
                    drift = new[segment - 1]["drift_" + axis]
                else:
                    COVERAGE["segment_0_recentred"] += 1
                    one = above[1]
                    pos = sat(one["pos_" + axis] + one["drift_" + axis], 12)
                    drift = one["drift_" + axis]
                var = init["var_" + axis]
            state["pos_" + axis] = pos
            state["drift_" + axis] = drift
            state["var_" + axis] = var
        state["low_count"] = 0 if recentre else low_count
        state["confident"] = 0 if (recentre or low) else 1
        new.append(state)
        flags.append((int(recentre), int(low), int(not resident), conf))
    centres = [centre(n["pos_y"], n["drift_y"]) for n in new]
    confident = [c for c, n in zip(centres, new) if n["confident"]]
    need = k + min(confident if confident else centres)
    COVERAGE["none_confident"] += not confident
    COVERAGE["retire_clamped"] += need < 0
    return new, flags, max(0, need) & 0xFFFF


# SCENARIO
def random_params(rng, extreme=False):
    if extreme:
        return {"gain_left": rng.choice([0, 255, 128]), "gain_drift": rng.choice([0, 255, 200]),
                "proc_x": rng.choice([0, 127, 100]), "proc_y": rng.choice([0, 127, 90]),
                "meas_x": [rng.choice([0, 255, 1]) for _ in range(4)],
                "meas_y": [rng.choice([0, 255, 2]) for _ in range(4)],
                "threshold": rng.choice([0, 255, 40]), "recentre": rng.randrange(8)}
    return {"gain_left": rng.randrange(256), "gain_drift": rng.randrange(256),
            "proc_x": rng.randrange(40), "proc_y": rng.randrange(40),
            "meas_x": [rng.randrange(256) for _ in range(4)],
            "meas_y": [rng.randrange(256) for _ in range(4)],
            "threshold": rng.randrange(80), "recentre": rng.randrange(8)}


def random_measurements(rng, quality):
    rows = []
    low_run = 0
    for _ in range(64):
        if low_run == 0 and rng.random() < 0.05:
            low_run = rng.randrange(1, 6)
        resident = rng.random() > 0.06
        edge = rng.random() < 0.05
        conf = rng.randrange(256)
        if low_run:
            conf = rng.randrange(8)
            low_run -= 1
        offsets = {"x": rng.randint(-72, 72), "y": rng.randint(-16, 16)}
        if quality == "saturate":
            offsets = {"x": rng.choice([-72, 72]), "y": rng.choice([-16, 16])}
        flat = {"x": rng.random() < 0.08, "y": rng.random() < 0.1}
        rows.append((resident, edge, offsets, conf, flat))
    return rows


def build_scenario(seed):
    rng = random.Random(seed)
    runs = []
    # run: (init, rows); row: (gap, params, measurements, injections)
    runs.append(({"pos_x": 100, "pos_y": -20, "drift_x": 5, "drift_y": 2, "var_x": 64, "var_y": 64},
                 [("normal", rng.choice([32, 33, 40, 100])) for _ in range(10)]))
    runs.append(({"pos_x": 2040, "pos_y": -2040, "drift_x": 127, "drift_y": -32, "var_x": 127, "var_y": 0},
                 [("saturate", 32) for _ in range(5)] + [("extreme", 35) for _ in range(5)]))
    runs.append(({"pos_x": -300, "pos_y": 40, "drift_x": -128, "drift_y": 31, "var_x": 10, "var_y": 100},
                 [("inject", rng.choice([32, 36, 600])) for _ in range(12)]))
    runs.append(({"pos_x": 0, "pos_y": 0, "drift_x": 0, "drift_y": 0, "var_x": 64, "var_y": 64},
                 [("normal", 32) for _ in range(4)]))
    injections = {
        (2, 0): [(5, 1 << 3)],                       # single data bit
        (2, 1): [(0, (1 << 10) | (1 << 40))],        # double in segment 0
        (2, 2): [(1, 1 << 60)],                      # single check bit in segment 1
        (2, 3): [(1, (1 << 2) | (1 << 59))],         # double in segment 1
        (2, 4): [(63, 1 << 56)],                     # single in the zero bit
        (2, 5): [(30, (1 << 20) | (1 << 21))],       # double in a variance field
        (2, 6): [(7, 1 << 0), (8, (1 << 0) | (1 << 1))],
        (2, 8): [(2, 1 << 63)],
        (2, 9): [(45, (1 << 62) | (1 << 33))],
    }
    return rng, runs, injections


def main():
    parser = argparse.ArgumentParser(description="Write the tracker unit test vectors from the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    rng, runs, injections = build_scenario(args.seed)
    stimulus = []
    expected = []
    memory = [None] * 64
    totals = [0, 0, 0]
    for run_number, (init, rows) in enumerate(runs):
        stimulus.append("R %d %d %d %d %d %d %d" % (rng.choice([64, 90, 300]), init["pos_x"], init["pos_y"],
                                                   init["drift_x"], init["drift_y"], init["var_x"], init["var_y"]))
        init_state = dict(init, low_count=0, confident=1)
        for k, (kind, gap) in enumerate(rows):
            params = random_params(rng, extreme=(kind == "extreme"))
            measurements = random_measurements(rng, kind)
            row_injections = injections.get((run_number, k), [])
            if k == 0:
                above = [dict(init_state) for _ in range(64)]
                status = [(0, 0)] * 64
            else:
                decoded = []
                status = []
                for segment in range(64):
                    data, single, double = decode(memory[segment])
                    decoded.append(data)
                    status.append((int(single), int(double)))
                above = []
                for segment in range(64):
                    if status[segment][1]:
                        left = 1 if segment == 0 else segment - 1
                        state = unpack(decoded[left])
                        state["var_x"] = init["var_x"]
                        state["var_y"] = init["var_y"]
                    else:
                        state = unpack(decoded[segment])
                    above.append(state)
            new, flags, retire = update_row(above, measurements, params, init, k)
            masks = dict(row_injections)
            for segment in range(64):
                memory[segment] = encode(pack(new[segment])) ^ masks.get(segment, 0)

            line = ["W", gap, int(k == 0), k, params["gain_left"], params["gain_drift"],
                    params["proc_x"], params["proc_y"],
                    sum(v << (8 * i) for i, v in enumerate(params["meas_x"])),
                    sum(v << (8 * i) for i, v in enumerate(params["meas_y"])),
                    params["threshold"], params["recentre"], len(row_injections)]
            stimulus.append(" ".join(str(v) for v in line))
            for segment, mask in row_injections:
                stimulus.append("I %d %d %d" % (segment, mask >> 32, mask & 0xFFFFFFFF))
            for resident, edge, offsets, conf, flat in measurements:
                stimulus.append("S %d %d %d %d %d %d %d" % (int(resident), int(edge), offsets["x"], offsets["y"], conf,
                                                         int(flat["x"]), int(flat["y"])))
            for segment in range(64):
                a = above[segment]
                recentre, low, not_resident, conf = flags[segment]
                corrected, uncorrectable = status[segment]
                flag_bits = (corrected << 4) | (uncorrectable << 3) | (recentre << 2) | (low << 1) | not_resident
                expected.append("E %d %d %d %d %d %d" % (centre(a["pos_x"], a["drift_x"]), centre(a["pos_y"], a["drift_y"]),
                                                       new[segment]["pos_x"], new[segment]["pos_y"], flag_bits, conf))
                totals[0] += corrected
                totals[1] += uncorrectable
                totals[2] += recentre
            expected.append("T %d" % retire)
    stimulus.append("X")
    expected.append("C %d %d %d" % tuple(totals))
    print("reference coverage: " + ", ".join("%s %d" % item for item in COVERAGE.items()))
    with open(args.stimulus, "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(args.expected, "w") as handle:
        handle.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
