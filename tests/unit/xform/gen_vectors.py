#!/usr/bin/env python3
"""Writes transform unit vectors from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tayra_model as model  # noqa: E402


def random_transform(rng):
    kind = rng.random()
    if kind < 0.1:
        # Extreme terms drive the sum into saturation.
        rotation = [[rng.choice([-32768, 32767]) for _ in range(3)] for _ in range(3)]
        translation = [rng.choice([-32768, 32767]) for _ in range(3)]
    else:
        rotation = model.quantized_rotation(rng)
        translation = [rng.randint(-32768, 32767) for _ in range(3)]
    transform = []
    for r in range(3):
        transform += [model.sat16(value) for value in rotation[r]] + [translation[r]]
    return transform


def random_node(rng):
    if rng.random() < 0.1:
        centre = tuple(rng.choice([-4096, 4095]) for _ in range(3))
    else:
        centre = tuple(rng.randint(-4096, 4095) for _ in range(3))
    return {"c": centre, "r": rng.randint(0, 1023), "first": rng.getrandbits(8),
            "count": rng.randint(1, 8), "leaf": rng.getrandbits(1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    with open(args.output, "w") as handle:
        handle.write(f"// {os.path.basename(__file__)} --seed {args.seed}\n")
        handle.write(f"{args.count:032x}\n")
        for _ in range(args.count):
            transform = random_transform(rng)
            node = random_node(rng)
            tag = rng.getrandbits(13)
            rows = model.pack_xform_rows(transform)
            world = model.xform_point(transform, node["c"])
            expected = model.pack_sphere_bus(world, node["r"], tag, node)
            handle.write(f"{rows[1] << 64 | rows[0]:032x}\n")
            handle.write(f"{model.pack_tree_word(node) << 64 | rows[2]:032x}\n")
            handle.write(f"{tag << 74 | expected:032x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
