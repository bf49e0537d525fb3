#!/usr/bin/env python3
"""Writes pair-test lane vectors from the reference model."""

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tayra_model as model  # noqa: E402


def rtl_allow():
    text = open(os.path.join(ROOT, "rtl", "cdu_lane.v")).read()
    found = re.search(r"localparam\s*\[\d+:0\]\s*ALLOW\s*=\s*\d+'d(\d+)", text)
    return int(found.group(1))


def clamp13(value):
    return max(-4096, min(4095, value))


def random_point(rng, limit=4095):
    return tuple(rng.randint(-limit - 1, limit) for _ in range(3))


def random_capsule(rng, kind):
    if kind == "degenerate":
        p0 = random_point(rng)
        return model.caps_record(p0, p0, rng.randint(0, 1023))
    if kind == "extreme":
        p0 = tuple(rng.choice([-4096, 4095]) for _ in range(3))
        p1 = tuple(-4096 if c > 0 else 4095 for c in p0)
        return model.caps_record(p0, p1, rng.choice([0, 1023]))
    if kind == "forged":
        # Degenerate flag on a real segment: the flag alone must zero t16.
        rec = random_capsule(rng, "normal")
        rec["deg"] = 1
        return rec
    if kind == "half":
        # Segment axes in multiples of 64 mm make rounding ties in t16 d common.
        p0 = tuple(rng.randint(-2000, 2000) for _ in range(3))
        p1 = tuple(c + 64 * rng.randint(-30, 30) for c in p0)
        return model.caps_record(p0, p1, rng.randint(0, 200))
    if kind == "short":
        p0 = random_point(rng, 4000)
        p1 = tuple(clamp13(c + rng.randint(-3, 3)) for c in p0)
        return model.caps_record(p0, p1, rng.randint(0, 300))
    p0 = random_point(rng, 3000)
    p1 = tuple(clamp13(c + rng.randint(-2000, 2000)) for c in p0)
    return model.caps_record(p0, p1, rng.randint(0, 400))


def sphere_near(rng, rec, allow, stop_margin, slow_margin, on_axis=False):
    # Aim at a distance close to one of the thresholds or to the capsule.
    t = rng.choice([-0.2, 0.0, rng.random(), 1.0, 1.3])
    axis = tuple(rec["p0"][a] + t * rec["d"][a] for a in range(3))
    radius = rng.randint(0, 300)
    reach = radius + rec["rc"] + allow
    target = rng.choice([0, reach, reach + stop_margin, reach + slow_margin,
                         rng.randint(0, 3000)]) + rng.randint(-2, 2)
    if on_axis:
        # Keep a point on the axis whose offset t16 d[a] lies exactly halfway.
        for _ in range(500):
            t = rng.random()
            centre = tuple(clamp13(int(round(rec["p0"][a] + t * rec["d"][a]))) for a in range(3))
            v = tuple(centre[a] - rec["p0"][a] for a in range(3))
            t16 = model.segment_parameter(v, rec)
            if any((t16 * rec["d"][a]) % 65536 == 32768 for a in range(3)):
                break
        return centre, radius
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = sum(c * c for c in direction) ** 0.5 or 1.0
    centre = tuple(clamp13(int(round(axis[a] + target * direction[a] / norm))) for a in range(3))
    return centre, radius


def sphere_on_limit(rng, rec, allow, margin):
    # Behind p0 the closest point is p0 itself, so v = (2, 3, 6) k gives
    # D2 = (7k)^2 exactly. The radius then puts D2 on the threshold, or one
    # millimetre to either side of it.
    for _ in range(100):
        scale = rng.randint(1, 200)
        v = [2 * scale, 3 * scale, 6 * scale]
        rng.shuffle(v)
        v = [c * rng.choice([-1, 1]) for c in v]
        if sum(v[a] * rec["d"][a] for a in range(3)) > 0:
            continue
        centre = tuple(rec["p0"][a] + v[a] for a in range(3))
        radius = 7 * scale - rec["rc"] - allow - margin + rng.choice([-1, 0, 0, 1])
        if all(-4096 <= c <= 4095 for c in centre) and 0 <= radius <= 1023:
            return centre, radius
    return rec["p0"], 0


def section(rng, count, spheres, gaps, rate, kinds, duplicate=False, on_limit=False,
            on_axis=False):
    stop_margin = rng.choice([0, 1023, rng.randint(0, 200)])
    slow_margin = rng.choice([stop_margin, 1023, stop_margin + rng.randint(0, 500)])
    slow_margin = min(slow_margin, 1023)
    records = [random_capsule(rng, rng.choice(kinds)) for _ in range(count)]
    if duplicate and count > 1:
        for index in range(1, count, 2):
            records[index] = records[index - 1]
    header = count | stop_margin << 8 | slow_margin << 18 | gaps << 28 | rate << 29 | spheres << 32
    words = [header] + [model.pack_caps_record(rec) for rec in records]
    for number in range(spheres):
        target = rng.choice(records)
        if on_limit:
            margin = rng.choice([stop_margin, slow_margin])
            centre, radius = sphere_on_limit(rng, records[0], model.ALLOW, margin)
        elif rng.random() < 0.15:
            centre, radius = random_point(rng), rng.randint(0, 1023)
        else:
            centre, radius = sphere_near(rng, target, model.ALLOW, stop_margin, slow_margin,
                                         on_axis)
        tag = rng.getrandbits(13)
        node = {"leaf": rng.getrandbits(1), "first": rng.getrandbits(8), "count": rng.randint(1, 8)}
        near, stop, clearance, capsule = model.sphere_verdict(
            centre, radius, records, stop_margin, slow_margin)
        bus = model.pack_sphere_bus(centre, radius, tag, node)
        verdict = model.pack_verdict(clearance, capsule, stop, near, tag, node["leaf"],
                                     node["first"], node["count"])
        words.append(bus | verdict << 74)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if rtl_allow() != model.ALLOW:
        print(f"ALLOW differs: RTL {rtl_allow()}, model {model.ALLOW}")
        return 1

    rng = random.Random(args.seed)
    general = ["normal", "normal", "short", "degenerate", "extreme", "forged", "half"]
    words = []
    words += section(rng, 32, 40, 0, 1, general)
    words += section(rng, 1, 24, 0, 1, general)
    words += section(rng, 1, 12, 1, 0, general)
    words += section(rng, 2, 24, 0, 1, general)
    words += section(rng, 3, 24, 0, 1, general)
    words += section(rng, 5, 30, 1, 0, general, duplicate=True)
    words += section(rng, 128, 5, 1, 0, general)
    words += section(rng, 16, 30, 0, 1, ["extreme", "degenerate", "short"])
    words += section(rng, 20, 40, 1, 0, general, duplicate=True)
    words += section(rng, 1, 60, 0, 1, ["normal", "short"], on_limit=True)
    words += section(rng, 1, 60, 1, 0, ["normal", "half", "forged"], on_limit=True)
    words += section(rng, 6, 100, 1, 0, ["half"], on_axis=True)
    words.append(0)

    with open(args.output, "w") as handle:
        handle.write(f"// {os.path.basename(__file__)} --seed {args.seed}\n")
        for word in words:
            handle.write(f"{word:032x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
