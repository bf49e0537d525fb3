#!/usr/bin/env python3
"""Bit-exact reference model of Tayra-CDU."""

import argparse
import math
import random
import sys

ALLOW = 11

CLEAR_MAX = 4095
CLEAR_MIN = -4096
STACK_LEVELS = 8
MAX_POSES = 16
MAX_CAPSULES = 128

ATAN = [int(math.floor(math.atan(2.0 ** -i) / math.pi * 2 ** 19 + 0.5)) for i in range(16)]
CORDIC_GAIN = 39797


# Bit helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def put(value, low, bits):
    return (value & ((1 << bits) - 1)) << low


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat13(value):
    return clamp(value, CLEAR_MIN, CLEAR_MAX)


def rnd14(value):
    return (value + (1 << 13)) >> 14


# Sine and cosine

def cordic(angle18):
    angle = signed(angle18, 18)
    if angle >= 1 << 16:
        phi = angle - (1 << 17)
        negate = True
    elif angle < -(1 << 16):
        phi = angle + (1 << 17)
        negate = True
    else:
        phi = angle
        negate = False

    z = phi << 2
    x = CORDIC_GAIN
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    cos = (x + 2) >> 2
    sin = (y + 2) >> 2
    if negate:
        cos, sin = -cos, -sin
    return cos, sin


# Forward kinematics

def fk_pose(angles, links):
    """Return the eight body transforms of one pose, each 12 ints at index 4r+q."""
    bodies = [list(links[0])]
    for joint in range(1, 8):
        previous = bodies[-1]
        link = links[joint]
        c, s = cordic(angles[joint - 1])
        transform = [0] * 12
        for r in range(3):
            r0 = previous[4 * r]
            r1 = previous[4 * r + 1]
            a = (sat16(rnd14(r0 * c + r1 * s)),
                 sat16(rnd14(r1 * c - r0 * s)),
                 previous[4 * r + 2])
            for q in range(3):
                total = a[0] * link[q] + a[1] * link[4 + q] + a[2] * link[8 + q]
                transform[4 * r + q] = sat16(rnd14(total))
            total = a[0] * link[3] + a[1] * link[7] + a[2] * link[11]
            transform[4 * r + 3] = sat16(previous[4 * r + 3] + rnd14(total))
        bodies.append(transform)
    return bodies


def xform_point(transform, centre):
    cx, cy, cz = centre
    world = []
    for r in range(3):
        total = (transform[4 * r] * cx + transform[4 * r + 1] * cy
                 + transform[4 * r + 2] * cz + (transform[4 * r + 3] << 11))
        world.append(sat13((total + (1 << 13)) >> 14))
    return tuple(world)


# Capsule record

def caps_record(p0, p1, radius):
    d = tuple(p1[a] - p0[a] for a in range(3))
    length2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    if length2 == 0:
        m, k, deg = 0, 0, 1
    else:
        k = length2.bit_length() - 1
        normalized = length2 << (29 - k)
        m = ((1 << 53) - 1) // normalized
        deg = 0
    return {"p0": tuple(p0), "d": d, "rc": radius, "m": m, "k": k, "deg": deg}


def pack_caps_record(rec):
    word = 0
    for a in range(3):
        word |= put(rec["p0"][a], 13 * a, 13)
        word |= put(rec["d"][a], 39 + 14 * a, 14)
    word |= put(rec["rc"], 81, 10)
    word |= put(rec["m"], 91, 24)
    word |= put(rec["k"], 115, 5)
    word |= put(rec["deg"], 120, 1)
    return word


def unpack_caps_record(word):
    return {
        "p0": tuple(signed(field(word, 13 * a, 13), 13) for a in range(3)),
        "d": tuple(signed(field(word, 39 + 14 * a, 14), 14) for a in range(3)),
        "rc": field(word, 81, 10),
        "m": field(word, 91, 24),
        "k": field(word, 115, 5),
        "deg": field(word, 120, 1),
    }


# Pair test and sphere verdict

def isqrt(value):
    return math.isqrt(value)


def segment_parameter(v, rec):
    tn = v[0] * rec["d"][0] + v[1] * rec["d"][1] + v[2] * rec["d"][2]
    if rec["deg"] or tn <= 0:
        return 0
    return min((tn * rec["m"]) >> (8 + rec["k"]), 1 << 16)


def pair_distance2(w, rec):
    v = tuple(w[a] - rec["p0"][a] for a in range(3))
    t16 = segment_parameter(v, rec)
    total = 0
    for a in range(3):
        offset = (t16 * rec["d"][a] + (1 << 15)) >> 16
        error = v[a] - offset
        total += error * error
    return total


def pair_test(w, rs, rec, stop_margin, slow_margin):
    distance2 = pair_distance2(w, rec)
    reach = rs + rec["rc"] + ALLOW
    near = distance2 <= (reach + slow_margin) ** 2
    stop = distance2 <= (reach + stop_margin) ** 2
    clearance = sat13(isqrt(distance2) - reach)
    return near, stop, clearance


def sphere_verdict(w, rs, records, stop_margin, slow_margin):
    near = False
    stop = False
    min_clear = None
    capsule = 0
    for index, rec in enumerate(records):
        pair_near, pair_stop, clearance = pair_test(w, rs, rec, stop_margin, slow_margin)
        near = near or pair_near
        stop = stop or pair_stop
        if min_clear is None or clearance < min_clear:
            min_clear = clearance
            capsule = index
    if min_clear is None:
        min_clear = CLEAR_MAX
    return near, stop, min_clear, capsule


# Memory and port words

def pack_tree_word(node):
    word = 0
    for a in range(3):
        word |= put(node["c"][a], 13 * a, 13)
    word |= put(node["r"], 39, 10)
    word |= put(node["first"], 49, 8)
    word |= put(node["count"] - 1, 57, 3)
    word |= put(node["leaf"], 60, 1)
    return word


def unpack_tree_word(word):
    return {
        "c": tuple(signed(field(word, 13 * a, 13), 13) for a in range(3)),
        "r": field(word, 39, 10),
        "first": field(word, 49, 8),
        "count": field(word, 57, 3) + 1,
        "leaf": field(word, 60, 1),
    }


def pack_xform_rows(transform):
    rows = []
    for r in range(3):
        row = 0
        for q in range(4):
            row |= put(transform[4 * r + q], 16 * q, 16)
        rows.append(row)
    return rows


def unpack_xform_rows(rows):
    transform = []
    for r in range(3):
        for q in range(4):
            transform.append(signed(field(rows[r], 16 * q, 16), 16))
    return transform


def xform_addr(bank, pose, body):
    return (bank << 7) | (pose << 3) | body


def pack_pose_word(angles, first=False, last=False):
    word = 0
    for j in range(7):
        word |= put(angles[j], 18 * j, 18)
    word |= put(int(last), 126, 1)
    word |= put(int(first), 127, 1)
    return word


def unpack_pose_word(word):
    angles = [signed(field(word, 18 * j, 18), 18) for j in range(7)]
    return {"angles": angles, "last": field(word, 126, 1), "first": field(word, 127, 1)}


def pack_caps_word(p0, p1, radius, first=False, last=False):
    word = 0
    for a in range(3):
        word |= put(p0[a], 13 * a, 13)
        word |= put(p1[a], 39 + 13 * a, 13)
    word |= put(radius, 78, 10)
    word |= put(int(last), 126, 1)
    word |= put(int(first), 127, 1)
    return word


def unpack_caps_word(word):
    return {
        "p0": tuple(signed(field(word, 13 * a, 13), 13) for a in range(3)),
        "p1": tuple(signed(field(word, 39 + 13 * a, 13), 13) for a in range(3)),
        "radius": field(word, 78, 10),
        "last": field(word, 126, 1),
        "first": field(word, 127, 1),
    }


def pack_result_word(result):
    word = put(result["stop"], 31, 1)
    word |= put(result["slow"], 30, 1)
    word |= put(result["fault"], 29, 1)
    word |= put(result["stale"], 28, 1)
    word |= put(result["clearance"], 15, 13)
    word |= put(result["pose"], 11, 4)
    word |= put(result["body"], 8, 3)
    word |= put(result["capsule"], 1, 7)
    word |= put(result.get("parity", 0), 0, 1)
    return word


def unpack_result_word(word):
    return {
        "stop": field(word, 31, 1),
        "slow": field(word, 30, 1),
        "fault": field(word, 29, 1),
        "stale": field(word, 28, 1),
        "clearance": signed(field(word, 15, 13), 13),
        "pose": field(word, 11, 4),
        "body": field(word, 8, 3),
        "capsule": field(word, 1, 7),
        "parity": field(word, 0, 1),
    }


def pack_tag(slot, sibling, pose, body):
    return put(slot, 10, 3) | put(sibling, 7, 3) | put(pose, 3, 4) | put(body, 0, 3)


def unpack_tag(tag):
    return {"slot": field(tag, 10, 3), "sibling": field(tag, 7, 3),
            "pose": field(tag, 3, 4), "body": field(tag, 0, 3)}


def pack_sphere_bus(world, radius, tag, node):
    word = 0
    for a in range(3):
        word |= put(world[a], 13 * a, 13)
    word |= put(radius, 39, 10)
    word |= put(tag, 49, 13)
    word |= put(node["leaf"], 62, 1)
    word |= put(node["first"], 63, 8)
    word |= put(node["count"] - 1, 71, 3)
    return word


def unpack_sphere_bus(word):
    return {
        "w": tuple(signed(field(word, 13 * a, 13), 13) for a in range(3)),
        "r": field(word, 39, 10),
        "tag": field(word, 49, 13),
        "leaf": field(word, 62, 1),
        "first": field(word, 63, 8),
        "count": field(word, 71, 3) + 1,
    }


def pack_verdict(clearance, capsule, stop, near, tag, leaf, first, count):
    word = put(clearance, 0, 13)
    word |= put(capsule, 13, 7)
    word |= put(int(stop), 20, 1)
    word |= put(int(near), 21, 1)
    word |= put(tag, 22, 13)
    word |= put(leaf, 35, 1)
    word |= put(first, 36, 8)
    word |= put(count - 1, 44, 3)
    return word


def unpack_verdict(word):
    return {
        "clearance": signed(field(word, 0, 13), 13),
        "capsule": field(word, 13, 7),
        "stop": field(word, 20, 1),
        "near": field(word, 21, 1),
        "tag": field(word, 22, 13),
        "leaf": field(word, 35, 1),
        "first": field(word, 36, 8),
        "count": field(word, 44, 3) + 1,
    }


def link_params_bus(links):
    bus = 0
    for block in range(8):
        for term in range(12):
            bus |= put(links[block][term], 192 * block + 16 * term, 16)
    return bus


# Step

def forced_result(stale=0):
    return {"stop": 1, "slow": 1, "fault": 1, "stale": stale,
            "clearance": CLEAR_MIN, "pose": 0, "body": 0, "capsule": 0}


def decode_tree(tree):
    return [unpack_tree_word(node) if isinstance(node, int) else node for node in tree]


def walk_body(nodes, transform, records, stop_margin, slow_margin):
    """Walk one body's tree depth first; return offers, flags, visited count and depth fault."""
    offers = []
    slow = False
    stop = False
    visited = 0

    def visit_group(first, count, level):
        nonlocal slow, stop, visited
        if level >= STACK_LEVELS:
            return True
        verdicts = []
        for index in range(first, first + count):
            node = nodes[index]
            world = xform_point(transform, node["c"])
            verdicts.append((node, sphere_verdict(world, node["r"], records,
                                                  stop_margin, slow_margin)))
            visited += 1
        for node, (near, pair_stop, clearance, capsule) in verdicts:
            if not near or node["leaf"]:
                offers.append((clearance, capsule))
            if near and node["leaf"]:
                slow = True
                stop = stop or pair_stop
        for node, (near, _, _, _) in verdicts:
            if near and not node["leaf"]:
                if visit_group(node["first"], node["count"], level + 1):
                    return True
        return False

    depth_fault = visit_group(0, 1, 0)
    return offers, slow, stop, visited, depth_fault


def run_step(trees, links, poses, frame, stop_margin, slow_margin, body_en=0xFF,
             discarded=False, overrun=False, stale=False, frame_fault=False, parity=0):
    """Return the result fields of one step and the number of spheres tested.

    frame is the list of capsule records that the step takes, or None when no
    frame has completed since reset.
    """
    visited = 0
    depth_fault = False
    best = None
    slow = False
    stop = False
    if not discarded and frame is not None:
        decoded = [decode_tree(tree) for tree in trees]
        for pose_index, angles in enumerate(poses):
            transforms = fk_pose(angles, links)
            for body in range(8):
                if not (body_en >> body) & 1:
                    continue
                offers, body_slow, body_stop, count, fault = walk_body(
                    decoded[body], transforms[body], frame, stop_margin, slow_margin)
                visited += count
                slow = slow or body_slow
                stop = stop or body_stop
                depth_fault = depth_fault or fault
                for clearance, capsule in offers:
                    key = (clearance, pose_index, body, capsule)
                    if best is None or key < best:
                        best = key

    if frame is None:
        result = forced_result(0)
    elif discarded or depth_fault or overrun:
        result = forced_result(int(stale))
    else:
        if best is None:
            best = (CLEAR_MAX, 0, 0, 0)
        result = {"stop": int(stop), "slow": int(slow), "fault": int(frame_fault),
                  "stale": int(stale), "clearance": best[0], "pose": best[1],
                  "body": best[2], "capsule": best[3]}
    result["parity"] = parity
    result["visited"] = visited
    result["word"] = pack_result_word(result)
    return result


class StepSequencer:
    """Mailbox, stale, frame fault and parity rules across a sequence of events.

    Events are tuples:
      ("frame", records, cycle)      a capsule frame completed at cycle
      ("frame_discard",)             a capsule frame was discarded
      ("step", poses, cycle, flags)  a step started at cycle; flags may hold
                                     discarded and overrun
      ("config", settings)           new registers for the following steps
      ("reset",)                     rst_n
    """

    def __init__(self, trees, links, stop_margin=100, slow_margin=300,
                 body_en=0xFF, age_limit=133000):
        self.config = {"trees": trees, "links": links, "stop_margin": stop_margin,
                       "slow_margin": slow_margin, "body_en": body_en,
                       "age_limit": age_limit}
        self.reset()

    def frame_seq(self):
        return self.sequence & 0xFF

    def reset(self):
        self.newest = None
        self.sequence = 0
        self.previous_frame = None
        self.frame_fault = False
        self.parity = 0

    def run(self, events):
        words = []
        self.results = []
        for event in events:
            kind = event[0]
            if kind == "frame":
                self.sequence += 1
                self.newest = (self.sequence, event[1], event[2])
            elif kind == "frame_discard":
                self.frame_fault = True
            elif kind == "config":
                self.config.update(event[1])
            elif kind == "reset":
                self.reset()
            elif kind == "step":
                result = self.step(event[1], event[2], event[3] if len(event) > 3 else {})
                self.results.append(result)
                words.append(result["word"])
        return words

    def step(self, poses, cycle, flags):
        config = self.config
        stale = False
        records = None
        if self.newest is not None:
            sequence, records, completed = self.newest
            stale = self.previous_frame == sequence or cycle - completed > config["age_limit"]
            self.previous_frame = sequence
        frame_fault = self.frame_fault
        self.frame_fault = False

        result = run_step(config["trees"], config["links"], poses, records,
                          config["stop_margin"], config["slow_margin"], config["body_en"],
                          discarded=flags.get("discarded", False),
                          overrun=flags.get("overrun", False),
                          stale=stale, frame_fault=frame_fault, parity=self.parity)
        self.parity ^= 1
        return result


# Exact geometry

def exact_pose(angles, links):
    """Float transforms from the exact angles and the link terms taken as exact."""
    def split(block):
        rotation = [[block[4 * r + q] / 16384.0 for q in range(3)] for r in range(3)]
        translation = [block[4 * r + 3] / 8.0 for r in range(3)]
        return rotation, translation

    rotation, translation = split(links[0])
    bodies = [(rotation, translation)]
    for joint in range(1, 8):
        theta = signed(angles[joint - 1], 18) * math.pi / (1 << 17)
        c = math.cos(theta)
        s = math.sin(theta)
        a = [[row[0] * c + row[1] * s, row[1] * c - row[0] * s, row[2]] for row in rotation]
        link_rotation, link_translation = split(links[joint])
        rotation = [[sum(a[r][i] * link_rotation[i][q] for i in range(3)) for q in range(3)]
                    for r in range(3)]
        translation = [translation[r] + sum(a[r][i] * link_translation[i] for i in range(3))
                       for r in range(3)]
        bodies.append((rotation, translation))
    return bodies


def exact_point(body, centre):
    rotation, translation = body
    return tuple(sum(rotation[r][q] * centre[q] for q in range(3)) + translation[r]
                 for r in range(3))


def exact_segment_distance(point, p0, p1):
    d = [p1[a] - p0[a] for a in range(3)]
    v = [point[a] - p0[a] for a in range(3)]
    length2 = sum(x * x for x in d)
    t = 0.0 if length2 == 0 else clamp(sum(v[a] * d[a] for a in range(3)) / length2, 0.0, 1.0)
    return math.sqrt(sum((v[a] - t * d[a]) ** 2 for a in range(3)))


# Self-test

def quantized_rotation(rng):
    """Random rotation in Q2.14, from a random unit quaternion."""
    q = [rng.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(x * x for x in q))
    w, x, y, z = (value / norm for value in q)
    matrix = [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
              [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
              [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]
    return [[int(round(value * 16384)) for value in row] for row in matrix]


def random_links(rng, chain_limit=2048.0, base_limit=900.0):
    """Links within the configuration rules, with half-millimetre translations often."""
    lengths = [rng.random() for _ in range(7)]
    scale = chain_limit / sum(lengths)
    links = []
    for block in range(8):
        rotation = quantized_rotation(rng)
        length = base_limit * rng.random() if block == 0 else lengths[block - 1] * scale
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in direction))
        translation = [int(8 * length * x / norm) for x in direction]
        if rng.random() < 0.5:
            translation = [value - (value % 8) + 4 if value > 0 else value for value in translation]
        total = math.sqrt(sum((x / 8.0) ** 2 for x in translation))
        if total > length:
            translation = [int(x * length / total) for x in translation]
        terms = []
        for r in range(3):
            terms.extend(rotation[r])
            terms.append(translation[r])
        links.append(terms)
    return links


BOUNDARY_ANGLES = [0, 1, -1, 1 << 15, -(1 << 15), (1 << 16) - 1, 1 << 16, (1 << 16) + 1,
                   -(1 << 16), -(1 << 16) - 1, (1 << 17) - 1, -(1 << 17), 3 << 14, -(3 << 14)]


def random_angles(rng):
    angles = []
    for _ in range(7):
        if rng.random() < 0.3:
            angles.append(rng.choice(BOUNDARY_ANGLES))
        else:
            angles.append(rng.randrange(-(1 << 17), 1 << 17))
    return angles


def random_centre(rng, limit):
    while True:
        centre = tuple(rng.randint(-limit, limit) for _ in range(3))
        if math.sqrt(sum(x * x for x in centre)) <= limit:
            return centre


def capsule_near(rng, point, target):
    """A capsule whose exact distance from point is about target mm."""
    for _ in range(100):
        length = rng.choice([0, 1, 2, 50, 500, 2000, rng.randint(0, 3000)])
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in direction))
        direction = [x / norm for x in direction]
        side = [rng.gauss(0.0, 1.0) for _ in range(3)]
        dot = sum(side[a] * direction[a] for a in range(3))
        side = [side[a] - dot * direction[a] for a in range(3)]
        norm = math.sqrt(sum(x * x for x in side)) or 1.0
        side = [x / norm for x in side]
        along = rng.choice([0.0, 1.0, rng.random(), -0.1, 1.1])
        foot = [point[a] - target * side[a] for a in range(3)]
        p0 = tuple(int(round(foot[a] - along * length * direction[a])) for a in range(3))
        p1 = tuple(int(round(p0[a] + length * direction[a])) for a in range(3))
        if all(-4096 <= x <= 4095 for x in p0 + p1):
            return p0, p1
    return None


def check_cordic(report):
    """Every angle, against the CORDIC error that the allowance assumes (3.5 LSB)."""
    worst = 0.0
    for angle in range(-(1 << 17), 1 << 17):
        c, s = cordic(angle)
        theta = angle * math.pi / (1 << 17)
        worst = max(worst, math.hypot(c - math.cos(theta) * 16384, s - math.sin(theta) * 16384))
    report["cordic_error_lsb"] = round(worst, 3)
    return worst <= 3.5


def check_packing(rng):
    for _ in range(200):
        p0 = random_centre(rng, 4000)
        p1 = random_centre(rng, 4000)
        rec = caps_record(p0, p1, rng.randrange(1024))
        if unpack_caps_record(pack_caps_record(rec)) != rec:
            return False
        word = pack_caps_word(p0, p1, rec["rc"], True, False)
        decoded = unpack_caps_word(word)
        if decoded["p0"] != p0 or decoded["p1"] != p1 or decoded["first"] != 1:
            return False
        angles = random_angles(rng)
        if unpack_pose_word(pack_pose_word(angles, False, True))["angles"] != angles:
            return False
        links = random_links(rng)
        transform = fk_pose(angles, links)[rng.randrange(8)]
        if unpack_xform_rows(pack_xform_rows(transform)) != transform:
            return False
    bus = link_params_bus(links)
    return signed(field(bus, 192 * 3 + 16 * 7, 16), 16) == links[3][7]


def check_reciprocal(rng, report):
    """Distance error of the pair test alone, on exact integer points."""
    worst = 0.0
    for _ in range(20000):
        p0 = random_centre(rng, 2000)
        length = rng.choice([0, 1, 3, 100, 2000, 4000])
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in direction))
        p1 = tuple(clamp(int(round(p0[a] + length * direction[a] / norm)), -4096, 4095)
                   for a in range(3))
        point = tuple(clamp(p0[a] + rng.randint(-1500, 1500), -4096, 4095) for a in range(3))
        rec = caps_record(p0, p1, 0)
        error = math.sqrt(pair_distance2(point, rec)) - exact_segment_distance(point, p0, p1)
        worst = max(worst, error)
    report["pair_error_mm"] = worst
    return True


def check_pairs(rng, report, cases):
    """Reported clearance and flags against the exact geometry."""
    failures = 0
    worst = 0.0
    for case in range(cases):
        links = random_links(rng)
        angles = random_angles(rng)
        bodies = fk_pose(angles, links)
        exact = exact_pose(angles, links)
        body = rng.randrange(8)
        centre = random_centre(rng, 1024)
        world = xform_point(bodies[body], centre)
        point = exact_point(exact[body], centre)
        if any(abs(x) > 4000 for x in point):
            continue

        stop_margin = rng.randrange(0, 400)
        slow_margin = stop_margin + rng.randrange(0, 400)
        rs = rng.randrange(0, 300)
        rc = rng.randrange(0, 300)
        threshold = rs + rc + rng.choice([stop_margin, slow_margin, 0])
        capsule = capsule_near(rng, point, threshold + rng.uniform(-3.0, 3.0))
        if capsule is None:
            continue
        p0, p1 = capsule
        rec = caps_record(p0, p1, rc)
        near, stop, clearance = pair_test(world, rs, rec, stop_margin, slow_margin)

        distance = exact_segment_distance(point, p0, p1)
        worst = max(worst, math.sqrt(pair_distance2(world, rec)) - distance)
        exact_clear = distance - rs - rc
        bad = clearance > exact_clear
        bad = bad or (exact_clear <= stop_margin and not stop)
        bad = bad or (exact_clear <= slow_margin and not near)
        if bad:
            failures += 1
            if failures <= 5:
                print("  fail: angles %s body %d centre %s clearance %d exact %.3f"
                      % (angles, body, centre, clearance, exact_clear))
    report["distance_error_mm"] = worst
    report["pair_failures"] = failures
    return failures == 0


def check_boundary(report):
    """The rounding case of a centre on half millimetres."""
    links = [[16384, 0, 0, 0, 0, 16384, 0, 0, 0, 0, 16384, 0] for _ in range(8)]
    links[0][3] = 1356
    links[0][7] = 1356
    links[0][11] = 4000
    angles = [0] * 7
    world = xform_point(fk_pose(angles, links)[0], (0, 0, 0))
    rec = caps_record((0, 0, -1000), (0, 0, 1000), 0)
    near, stop, clearance = pair_test(world, 0, rec, 240, 240)
    exact_clear = math.hypot(169.5, 169.5) - 0
    report["boundary"] = (world, stop, clearance, round(exact_clear, 2))
    return world == (170, 170, 500) and stop and clearance <= exact_clear


def build_tree(rng, depth, fanout):
    """A tree whose every child lies inside its parent, with 1 mm of slack."""
    root = {"c": random_centre(rng, 400), "r": rng.randint(150, 600),
            "first": 0, "count": 1, "leaf": 1, "level": 0}
    nodes = [root]
    pending = [root]
    while pending:
        node = pending.pop(0)
        if node["level"] == depth or node["r"] < 8:
            continue
        count = rng.randint(1, fanout)
        child_radius = max(1, node["r"] // 2)
        node["first"] = len(nodes)
        node["count"] = count
        node["leaf"] = 0
        for _ in range(count):
            offset = tuple(int(rng.uniform(-1.0, 1.0) * (node["r"] - child_radius) / 1.8)
                           for _ in range(3))
            child = {"c": tuple(node["c"][a] + offset[a] for a in range(3)),
                     "r": child_radius, "first": 0, "count": 1, "leaf": 1,
                     "level": node["level"] + 1}
            nodes.append(child)
            pending.append(child)

    for node in reversed(nodes):
        if not node["leaf"]:
            for child in nodes[node["first"]:node["first"] + node["count"]]:
                reach = math.dist(child["c"], node["c"]) + child["r"] + 1
                node["r"] = max(node["r"], int(math.ceil(reach)))
    return nodes


def check_steps(rng, report, cases):
    """Step clearance and flags against the exact minimum over every leaf."""
    failures = 0
    for case in range(cases):
        links = random_links(rng)
        trees = [build_tree(rng, 3, 4) for _ in range(8)]
        for tree in trees:
            if len(tree) > 256:
                return False
        poses = [random_angles(rng) for _ in range(rng.randint(1, 3))]
        exact = exact_pose(poses[0], links)
        body = rng.randrange(8)
        leaves = [node for node in trees[body] if node["leaf"]]
        leaf = rng.choice(leaves)
        point = exact_point(exact[body], leaf["c"])
        stop_margin = rng.randrange(0, 200)
        slow_margin = stop_margin + rng.randrange(0, 200)
        frame = []
        for _ in range(rng.randint(1, 6)):
            radius = rng.randrange(0, 200)
            target = leaf["r"] + radius + rng.choice([stop_margin, slow_margin, 600])
            capsule = capsule_near(rng, point, target + rng.uniform(-3.0, 3.0))
            if capsule is not None:
                frame.append(caps_record(capsule[0], capsule[1], radius))
        if not frame:
            continue
        body_en = rng.randrange(256) | (1 << body)
        words = [[pack_tree_word(node) for node in tree] for tree in trees]
        result = run_step(words, links, poses, frame, stop_margin, slow_margin, body_en)

        exact_min = None
        for pose in poses:
            exact = exact_pose(pose, links)
            for b in range(8):
                if not (body_en >> b) & 1:
                    continue
                for node in trees[b]:
                    if not node["leaf"]:
                        continue
                    point = exact_point(exact[b], node["c"])
                    if any(abs(x) > 4000 for x in point):
                        continue
                    for rec in frame:
                        p1 = tuple(rec["p0"][a] + rec["d"][a] for a in range(3))
                        clear = exact_segment_distance(point, rec["p0"], p1) - node["r"] - rec["rc"]
                        exact_min = clear if exact_min is None else min(exact_min, clear)
        bad = result["clearance"] > exact_min
        bad = bad or (exact_min <= stop_margin and not result["stop"])
        bad = bad or (exact_min <= slow_margin and not result["slow"])
        if bad:
            failures += 1
            if failures <= 5:
                print("  fail: step case %d clearance %d exact %.3f stop %d"
                      % (case, result["clearance"], exact_min, result["stop"]))
    report["step_failures"] = failures
    return failures == 0


def check_sequencer():
    node = {"c": (0, 0, 0), "r": 100, "first": 0, "count": 1, "leaf": 1}
    trees = [[pack_tree_word(node)] for _ in range(8)]
    links = [[16384, 0, 0, 0, 0, 16384, 0, 0, 0, 0, 16384, 0] for _ in range(8)]
    far = [caps_record((2000, 0, 0), (2000, 0, 100), 50)]
    close = [caps_record((150, 0, 0), (150, 0, 100), 50)]
    pose = [[0] * 7]
    sequencer = StepSequencer(trees, links, 100, 300, 0xFF, age_limit=1000)
    events = [
        ("step", pose, 10),
        ("frame", far, 20),
        ("step", pose, 30),
        ("step", pose, 40),
        ("frame", close, 50),
        ("frame_discard",),
        ("step", pose, 60, {"discarded": True}),
        ("frame", far, 70),
        ("step", pose, 2000),
        ("step", pose, 2010, {"overrun": True}),
    ]
    results = [unpack_result_word(word) for word in sequencer.run(events)]
    expected = [
        (1, 1, 1, 0, CLEAR_MIN, 0),
        (0, 0, 0, 0, 2000 - 150 - ALLOW, 1),
        (0, 0, 0, 1, 2000 - 150 - ALLOW, 0),
        (1, 1, 1, 0, CLEAR_MIN, 1),
        (0, 0, 0, 1, 2000 - 150 - ALLOW, 0),
        (1, 1, 1, 1, CLEAR_MIN, 1),
    ]
    got = [(r["stop"], r["slow"], r["fault"], r["stale"], r["clearance"], r["parity"])
           for r in results]
    return got == expected


def selftest(cases, seed):
    rng = random.Random(seed)
    report = {}
    checks = [
        ("cordic", lambda: check_cordic(report)),
        ("packing", lambda: check_packing(rng)),
        ("reciprocal", lambda: check_reciprocal(rng, report)),
        ("boundary", lambda: check_boundary(report)),
        ("pairs", lambda: check_pairs(rng, report, cases)),
        ("steps", lambda: check_steps(rng, report, max(1, cases // 100))),
        ("sequencer", check_sequencer),
    ]
    failed = []
    for name, check in checks:
        ok = check()
        print("%-10s %s" % (name, "pass" if ok else "FAIL"))
        if not ok:
            failed.append(name)
    for key in sorted(report):
        print("  %s = %s" % (key, report[key]))
    print("ALLOW = %d, %s" % (ALLOW, "SELFTEST FAIL" if failed else "SELFTEST PASS"))
    return not failed


def main():
    global ALLOW
    parser = argparse.ArgumentParser(description="Tayra-CDU reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--allow", type=int, default=None,
                        help="override ALLOW, to see the self-test fail")
    args = parser.parse_args()
    if args.allow is not None:
        ALLOW = args.allow
    if args.selftest:
        return 0 if selftest(args.cases, args.seed) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
