#!/usr/bin/env python3
"""Vectors for the pose ingress, CORDIC and forward-kinematics unit benches, from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import tayra_model as model  # noqa: E402


def hexline(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


# CORDIC, every angle

def write_cordic(path):
    with open(path, "w") as out:
        for angle in range(1 << 18):
            cos, sin = model.cordic(angle)
            out.write(hexline((cos & 0xFFFF) << 16 | (sin & 0xFFFF), 32) + "\n")


# Link sets

def rotation_block(rng, translation_mm):
    # A proper rotation from three random angles, in Q2.14, and a translation in mm Q.3
    a, b, c = (rng.uniform(-math.pi, math.pi) for _ in range(3))
    rz = [[math.cos(a), -math.sin(a), 0], [math.sin(a), math.cos(a), 0], [0, 0, 1]]
    ry = [[math.cos(b), 0, math.sin(b)], [0, 1, 0], [-math.sin(b), 0, math.cos(b)]]
    rx = [[1, 0, 0], [0, math.cos(c), -math.sin(c)], [0, math.sin(c), math.cos(c)]]

    def mul(p, q):
        return [[sum(p[i][k] * q[k][j] for k in range(3)) for j in range(3)] for i in range(3)]

    rot = mul(mul(rz, ry), rx)
    block = []
    for r in range(3):
        for q in range(3):
            block.append(int(round(rot[r][q] * (1 << 14))))
        block.append(int(round(rng.uniform(-translation_mm, translation_mm) * 8)))
    return block


def link_set(rng, kind):
    if kind == "arm":
        return [rotation_block(rng, 600)] + [rotation_block(rng, 400) for _ in range(7)]
    # Full-range terms, which drive the rounding and both saturation limits
    blocks = []
    for _ in range(8):
        blocks.append([rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]) for _ in range(12)])
    return blocks


# Framing, as the ingress must apply it

def frame_words(words):
    steps = []
    errors = 0
    is_open = False
    count = 0
    for angles, first, last in words:
        if not first and not is_open:
            errors += 1
            continue
        if first:
            if is_open:
                steps[-1]["discard"] = 1
                errors += 1
            steps.append({"poses": [angles], "discard": 0})
            is_open = not last
            count = 1
            continue
        steps[-1]["poses"].append(angles)
        if last:
            is_open = False
        elif count == 15:
            steps[-1]["discard"] = 1
            errors += 1
            is_open = False
        else:
            count += 1
    return steps, errors, is_open


EDGE_ANGLES = [0, 1, -1, 1 << 16, (1 << 16) - 1, -(1 << 16), -(1 << 16) - 1,
               (1 << 17) - 1, -(1 << 17), 1 << 15, -(1 << 15)]


def random_angles(rng):
    return [rng.choice(EDGE_ANGLES) if rng.random() < 0.15 else rng.randrange(-(1 << 17), 1 << 17)
            for _ in range(7)]


def step_words(rng, poses, last=True):
    return [(random_angles(rng), i == 0, last and i == poses - 1) for i in range(poses)]


def scenario_words(rng, name):
    if name == "burst":
        # Back-to-back full steps, which measure the cycles per step
        words = []
        for _ in range(3):
            words += step_words(rng, 16)
        return words
    words = []
    # Words before any first flag are dropped
    words += [(random_angles(rng), False, False) for _ in range(3)]
    words += step_words(rng, 16)
    words += step_words(rng, 1)
    # Seventeen poses: discarded at the sixteenth, the seventeenth dropped
    words += step_words(rng, 17, last=False)
    words += step_words(rng, 3)
    # A first flag inside an open step
    words += step_words(rng, 5, last=False)
    words += step_words(rng, 4)
    # A first and last flag inside an open step
    words += step_words(rng, 2, last=False)
    words += step_words(rng, 1)
    # A missing first flag after a complete step
    words += [(random_angles(rng), False, rng.random() < 0.5) for _ in range(2)]
    for _ in range(6):
        words += step_words(rng, rng.randint(1, 16))
    return words


def write_scenario(directory, name, kind, seed):
    rng = random.Random(seed)
    links = link_set(rng, kind)
    words = scenario_words(rng, name)
    steps, errors, still_open = frame_words(words)
    assert not still_open

    prefix = os.path.join(directory, "{}_{}".format(name, kind))
    with open(prefix + "_link.hex", "w") as out:
        out.write(hexline(model.link_params_bus(links), 1536) + "\n")

    with open(prefix + "_words.hex", "w") as out:
        for angles, first, last in words:
            gap = 0 if name == "burst" else rng.choice([0, 0, 0, 1, 3, 40])
            out.write(hexline(gap, 8) + hexline(model.pack_pose_word(angles, first, last), 128) + "\n")

    # Expected writes in order, {address, row0, row1, row2}
    writes = 0
    with open(prefix + "_writes.hex", "w") as out:
        for index, step in enumerate(steps):
            for pose, angles in enumerate(step["poses"]):
                for body, transform in enumerate(model.fk_pose(angles, links)):
                    rows = model.pack_xform_rows(transform)
                    address = model.xform_addr(index & 1, pose, body)
                    out.write(hexline(address, 8) + "".join(hexline(row, 64) for row in rows) + "\n")
                    writes += 1

    # Expected steps, {discard, pose count}
    with open(prefix + "_steps.hex", "w") as out:
        for step in steps:
            out.write(hexline(step["discard"] << 5 | len(step["poses"]), 8) + "\n")

    with open(prefix + "_counts.hex", "w") as out:
        out.write(hexline(len(words), 16) + "\n")
        out.write(hexline(len(steps), 16) + "\n")
        out.write(hexline(writes, 16) + "\n")
        out.write(hexline(errors, 16) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    write_cordic(os.path.join(args.directory, "cordic.hex"))
    write_scenario(args.directory, "framing", "arm", 11)
    write_scenario(args.directory, "framing", "wild", 12)
    write_scenario(args.directory, "burst", "arm", 13)


if __name__ == "__main__":
    main()
