#!/usr/bin/env python3
"""Writes the testbench programs in tests/cases from the reference model."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tayra_model as model  # noqa: E402

# Program opcodes, as the testbench decodes them
OP = dict(END=0x00, POSE=0x01, CAPS=0x02, EXPECT=0x03, WAIT_RESULTS=0x04, WAIT_POSES=0x05, WAIT_CAPS=0x06,
          IDLE=0x07, APB_WRITE=0x08, APB_READ=0x09, APB_POLL=0x0A, RESET=0x0B, RESET_WAIT=0x0C,
          TAP_RESET=0x0D, TAP_IR=0x0E, TAP_DR=0x0F, TAP_POLL=0x10, RES_READY=0x11, STALLS=0x12,
          LABEL=0x13, WATCHDOG=0x14, FLUSH=0x15, WAIT_POSE_N=0x16, WAIT_CAPS_N=0x17, RANDOM=0x18,
          WAIT_CLK_N=0x19, PCLK_IDLE=0x1A, PRINT=0x1B, APB_READ2=0x1C, TAP_CLOCKS=0x1D, CLK_HOLD=0x1E,
          LATENCY=0x1F)

# Registers
ID = 0x000
CTRL = 0x004
STATUS = 0x008
FAULT = 0x00C
STOP_MARGIN = 0x010
SLOW_MARGIN = 0x014
CYCLE_BUDGET = 0x018
BODY_ENABLE = 0x01C
FRAME_AGE_LIMIT = 0x020
STEP_COUNT = 0x024
TREE_ADDR = 0x030
TREE_DATA_LO = 0x034
TREE_DATA_HI = 0x038
LINK = 0x100

ID_VALUE = 0x7A1CD001

RST = 1
PRESET = 2
TRST = 4

# TAP
IR_LENGTH = 3
IR_IDCODE = 0b001
IR_SCAN_MODE = 0b010
IR_BIST_MODE = 0b011
IR_BIST_CTRL = 0b100
IR_BIST_STATUS = 0b101
IR_BYPASS = 0b111
IDCODE_VALUE = 0x1CD01001
BIST_CYCLES = 38439

# APB accesses that may still end with PSLVERR after rst_n rises
APB_ALIVE_TRIES = 8

# The specification's minimum length for every reset
MIN_RESET_NS = 150.0

# The slot reuse step ends in 581 cycles while all eight walk slots are reused, and in 665 with one
# slot lost for the step. The budget sits between the two, and it must be measured again whenever the
# traversal, transform or lane latency changes.
SLOT_REUSE_BUDGET = 623

# The TAP leaves reset two TCK edges after trst_n rises
TAP_RESET_EDGES = 2

MASK32 = 0xFFFFFFFF


class Program:
    """A list of testbench commands, written as one hex word each."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.words = []
        self.poses = 0
        self.capsules = 0
        self.results = 0

    def op(self, name, arg=0, a=0, b=0):
        self.words.append((OP[name] << 280) | ((arg & 0xFFFFFF) << 256) | ((a & (2**128 - 1)) << 128) | (b & (2**128 - 1)))

    def label(self, text):
        data = text.encode()[:16].ljust(16, b"\0")
        self.op("LABEL", a=int.from_bytes(data, "big"))

    def watchdog(self, cycles):
        self.op("WATCHDOG", a=cycles)

    def stalls(self, pose=20, caps=20, res=20):
        self.op("STALLS", arg=pose | (caps << 8) | (res << 16))

    def res_ready(self, mode):
        self.op("RES_READY", arg={"random": 0, "low": 1, "high": 2}[mode])

    def idle(self, cycles):
        while cycles > 0:
            self.op("IDLE", arg=min(cycles, 0xFFFFFF))
            cycles -= 0xFFFFFF

    def pclk_idle(self, cycles):
        self.op("PCLK_IDLE", arg=cycles)

    def write(self, address, data, error=False, either=False):
        self.op("APB_WRITE", arg=int(error) | (int(either) << 1), a=address, b=data & MASK32)

    def read(self, address, value=0, mask=MASK32, error=False, either=False):
        self.op("APB_READ", arg=int(error) | (int(either) << 1), a=address, b=((mask & MASK32) << 32) | (value & mask & MASK32))

    def read_either(self, address, first, second):
        self.op("APB_READ2", a=address, b=((second & MASK32) << 32) | (first & MASK32))

    def poll(self, address, value, mask=MASK32, tries=2000):
        self.op("APB_POLL", arg=tries, a=address, b=((mask & MASK32) << 32) | (value & mask & MASK32))

    def pose(self, word, figure=0):
        self.op("POSE", arg=figure, a=word)
        self.poses += 1

    def capsule(self, word):
        self.op("CAPS", a=word)
        self.capsules += 1

    def expect(self, word, mask=MASK32, figure=0):
        self.op("EXPECT", arg=figure, b=((mask & MASK32) << 32) | (word & mask & MASK32))
        self.results += 1

    def wait_results(self, timeout=0):
        self.op("WAIT_RESULTS", a=timeout)

    def wait_poses(self, timeout=0):
        self.op("WAIT_POSES", a=timeout)

    def wait_capsules(self, timeout=0):
        self.op("WAIT_CAPS", a=timeout)

    def wait_pose_count(self, count, timeout=0):
        self.op("WAIT_POSE_N", a=count, b=timeout)

    def wait_capsule_count(self, count, timeout=0):
        self.op("WAIT_CAPS_N", a=count, b=timeout)

    def reset(self, which, length_ns=MIN_RESET_NS, background=False, delay_ps=0, lengths=None):
        """Pulses the chosen resets; lengths gives (rst_n, presetn, trst_n) in ns where they differ."""
        rst, preset, trst = lengths or (length_ns, length_ns, length_ns)
        times = (int(rst * 1000) | (int(preset * 1000) << 32) | (int(trst * 1000) << 64) | (int(delay_ps) << 96))
        self.op("RESET", arg=which | (int(background) << 3), a=times)

    def reset_wait(self):
        self.op("RESET_WAIT")

    def flush(self, results=False, poses=False, capsules=False, withdraw=False):
        self.op("FLUSH", arg=int(results) | (int(poses) << 1) | (int(capsules) << 2) | (int(withdraw) << 3))

    def tap_reset(self):
        self.op("TAP_RESET")

    def tap_clocks(self, count, tms):
        self.op("TAP_CLOCKS", arg=count | (int(tms) << 8))

    def tap_ir(self, length, value, expect=0, mask=0):
        self.op("TAP_IR", arg=length, a=value, b=(mask << 64) | (expect & mask))

    def tap_dr(self, length, value=0, expect=0, mask=0):
        self.op("TAP_DR", arg=length, a=value, b=(mask << 64) | (expect & mask))

    def tap_poll(self, length, expect, mask, tries=200, value=0):
        self.op("TAP_POLL", arg=length | (tries << 8), a=value, b=(mask << 64) | (expect & mask))

    def clk_hold(self, before_result=None):
        """Stops clk low at once, or after the edge that lies before_result cycles ahead of the result."""
        if before_result is None:
            self.op("CLK_HOLD", arg=1)
        else:
            self.op("CLK_HOLD", arg=2, a=before_result)

    def clk_release(self):
        self.op("CLK_HOLD", arg=0)

    def latency(self):
        self.op("LATENCY")

    def random_traffic(self, cycles):
        self.op("RANDOM", arg=cycles)

    def progress(self):
        self.op("PRINT")

    def save(self):
        self.op("END")
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/cases/gen_cases.py with model/tayra_model.py; do not edit.\n")
            out.write(f"// {self.title}\n")
            for word in self.words:
                out.write(f"{word:072x}\n")
        return path



# Geometry helpers

IDENTITY = [16384, 0, 0, 0, 0, 16384, 0, 0, 0, 0, 16384, 0]


def mm8(value):
    return int(round(value * 8))


def straight_links(base=(0.0, 0.0, 0.0), step=60.0):
    """Identity rotations, a base offset and a fixed step along z per joint."""
    links = [list(IDENTITY) for _ in range(8)]
    links[0][3], links[0][7], links[0][11] = (mm8(x) for x in base)
    for joint in range(1, 8):
        links[joint][11] = mm8(step)
    return links


def node(centre, radius, first=0, count=1, leaf=1):
    return {"c": tuple(centre), "r": radius, "first": first, "count": count, "leaf": leaf}


def ring(rng, count, radius, z, jitter=0):
    """Points spread around the z axis."""
    points = []
    for index in range(count):
        angle = 2 * math.pi * (index + rng.random() * 0.3) / max(count, 1)
        points.append((int(radius * math.cos(angle)) + rng.randint(-jitter, jitter),
                       int(radius * math.sin(angle)) + rng.randint(-jitter, jitter),
                       z + rng.randint(-jitter, jitter)))
    return points


def sixteen_tree(rng, z=0):
    """Root, eight children, and seven grandchildren under the first child."""
    nodes = [node((0, 0, z), 400, first=1, count=8, leaf=0)]
    for index, point in enumerate(ring(rng, 8, 120, z, 20)):
        nodes.append(node(point, 90 + rng.randint(0, 60), first=9 if index == 0 else 0,
                          count=7 if index == 0 else 1, leaf=0 if index == 0 else 1))
    for point in ring(rng, 7, 60, z, 10):
        x, y, zz = nodes[1]["c"]
        nodes.append(node((x + point[0] // 2, y + point[1] // 2, zz), 30 + rng.randint(0, 30)))
    return nodes


def heavy_tree(rng, z=0):
    """Root, 8 internal children, 64 grandchildren of which 6 have 8 children each: 121 nodes."""
    nodes = [node((0, 0, z), 500, first=1, count=8, leaf=0)]
    for index, point in enumerate(ring(rng, 8, 150, z, 20)):
        nodes.append(node(point, 200, first=9 + 8 * index, count=8, leaf=0))
    for parent in range(1, 9):
        for point in ring(rng, 8, 50, 0, 10):
            x, y, zz = nodes[parent]["c"]
            nodes.append(node((x + point[0], y + point[1], zz + point[2]), 60))
    for index in range(6):
        nodes[9 + index].update(first=73 + 8 * index, count=8, leaf=0)
        for point in ring(rng, 8, 20, 0, 5):
            x, y, zz = nodes[9 + index]["c"]
            nodes.append(node((x + point[0], y + point[1], zz + point[2]), 20))
    return nodes


def chain_tree(levels, centre=(0, 0, 0), radius=300):
    """A chain in which every node has one child, levels deep."""
    nodes = []
    for level in range(levels):
        last = level == levels - 1
        nodes.append(node(centre, max(1, radius - 10 * level), first=level + 1, count=1, leaf=int(last)))
    return nodes


def wide_tree(rng, body, top):
    """Eight levels of eight-sibling groups: the level-1 siblings in top are internal, and below them
    one or two per group, 233 nodes. Also gives each node's level-1 ancestor."""
    nodes = [node((0, 0, 0), 300, first=1, count=8, leaf=0)]
    ancestor = [None]
    groups = [(1, None)]
    spots = [(x, y) for x in range(-280, 281, 80) for y in range(-280, 281, 80)]
    rng.shuffle(spots)
    for level in range(1, 8):
        internal_nodes = []
        for first, above in groups:
            if level == 7:
                internal = []
            elif level == 1:
                internal = list(top)
            else:
                internal = rng.sample(range(8), 2 if level % 2 else 1)
            for sibling in range(8):
                line = sibling if level == 1 else above
                if sibling in internal:
                    nodes.append(node((rng.randint(-20, 20), rng.randint(-20, 20), 0), 300 - 20 * level, leaf=0))
                    internal_nodes.append((len(nodes) - 1, line))
                else:
                    x, y = spots.pop() if level == 7 else (rng.randint(-300, 300), rng.randint(-300, 300))
                    nodes.append(node((x, y, 40 * body - 120 + rng.randint(-5, 5)), 5))
                ancestor.append(line)
        groups = []
        for index, line in internal_nodes:
            nodes[index].update(first=len(nodes) + 8 * len(groups), count=8)
            groups.append((len(nodes) + 8 * len(groups), line))
    return nodes, ancestor


def slot_tree(rng, path, centre=(300, 0, 0)):
    """A path of internal siblings at position path down to a level-7 target leaf, and at each level
    one more internal sibling beside it with a single leaf below. Returns the nodes and the target."""
    extra = path - 1 if path > 0 else 1
    cx, cy, cz = centre
    target = (cx + rng.randint(-10, 10), cy + rng.randint(-10, 10), cz + rng.randint(-10, 10))
    spread = []

    def spot():
        while True:
            point = (cx + rng.randint(-80, 80), cy + rng.randint(-80, 80), cz + rng.randint(-80, 80))
            if sum((point[a] - target[a]) ** 2 for a in range(3)) > 40 ** 2:
                return point

    # Groups of levels 1 to 7 go at 1, 9, .., 49 and the single leaves under the extra siblings from 57.
    # A pick of both siblings ORs their two ranges, and with the leaves above every group the result is
    # never the path's own group.
    nodes = [node(centre, 300, first=1, count=8, leaf=0)]
    for level in range(1, 8):
        group = 1 + 8 * (level - 1)
        for sibling in range(8):
            if level < 7 and sibling == path:
                nodes.append(node(centre, 250, first=group + 8, count=8, leaf=0))
            elif level < 7 and sibling == extra:
                nodes.append(node(centre, 250, first=56 + level, count=1, leaf=0))
            elif level == 7 and sibling == path:
                nodes.append(node(target, 5))
            else:
                nodes.append(node(spot(), 5))
    for level in range(1, 7):
        nodes.append(node(spot(), 5))
    return nodes, target


def root_tree(centre, radius=100):
    return [node(centre, radius)]


def clip13(point):
    return tuple(max(-4096, min(4095, int(round(x)))) for x in point)


# A test case: one program and the model's view of the same traffic

class Case:
    def __init__(self, name, title, seed=1):
        self.prog = Program(name, title)
        self.rng = random.Random(seed)
        self.links = [list(IDENTITY) for _ in range(8)]
        self.trees = [[model.pack_tree_word(node((0, 0, 0), 10))] for _ in range(8)]
        self.now = 0
        self.stop_margin = 100
        self.slow_margin = 300
        self.body_en = 0xFF
        self.budget = 133000
        self.age_limit = 133000
        self.enabled = False
        self.seq = model.StepSequencer(self.trees, self.links, 100, 300, 0xFF, 133000)
        self.step_count = 0
        self.frame_seq = 0
        self.last_result = None

    # Configuration

    def settings(self):
        return {"trees": self.trees, "links": self.links, "stop_margin": self.stop_margin,
                "slow_margin": self.slow_margin, "body_en": self.body_en, "age_limit": self.age_limit}

    def sync_model(self):
        self.seq.config.update(self.settings())

    def enable(self, on=True):
        self.prog.write(CTRL, int(on))
        self.enabled = on

    def load_links(self, links):
        for block in range(8):
            for term in range(12):
                if links[block][term] != self.links[block][term]:
                    self.prog.write(LINK + 64 * block + 4 * term, links[block][term] & 0xFFFF)
        self.links = [list(block) for block in links]
        self.sync_model()

    def load_tree(self, body, nodes, verify=False):
        words = [model.pack_tree_word(n) if isinstance(n, dict) else n for n in nodes]
        self.prog.write(TREE_ADDR, body << 8)
        for word in words:
            self.prog.write(TREE_DATA_LO, word & MASK32)
            self.prog.write(TREE_DATA_HI, word >> 32)
        if verify:
            self.prog.write(TREE_ADDR, body << 8)
            for word in words:
                self.prog.read(TREE_DATA_LO, word & MASK32)
                self.prog.read(TREE_DATA_HI, word >> 32)
        self.trees[body] = words
        self.sync_model()

    def load_trees(self, trees):
        for body, nodes in enumerate(trees):
            self.load_tree(body, nodes)

    def margins(self, stop, slow):
        """Writes in the order that keeps stop <= slow at every moment."""
        if slow >= self.slow_margin:
            self.prog.write(SLOW_MARGIN, slow)
            self.prog.write(STOP_MARGIN, stop)
        else:
            self.prog.write(STOP_MARGIN, stop)
            self.prog.write(SLOW_MARGIN, slow)
        self.stop_margin, self.slow_margin = stop, slow
        self.sync_model()

    def set_body_enable(self, mask):
        self.prog.write(BODY_ENABLE, mask)
        self.body_en = mask
        self.sync_model()

    def set_budget(self, cycles):
        self.prog.write(CYCLE_BUDGET, cycles)
        self.budget = cycles

    def set_age_limit(self, cycles):
        self.prog.write(FRAME_AGE_LIMIT, cycles)
        self.age_limit = cycles
        self.sync_model()

    def core_reset_state(self):
        """What rst_n leaves: registers at reset values, no frame, parity 0. Tree banks keep their words."""
        self.links = [list(IDENTITY) for _ in range(8)]
        self.stop_margin, self.slow_margin = 100, 300
        self.body_en = 0xFF
        self.budget = 133000
        self.age_limit = 133000
        self.enabled = False
        self.seq.reset()
        self.sync_model()
        self.step_count = 0
        self.frame_seq = 0

    # Traffic

    def apb_alive(self):
        """The first access goes out at once after rst_n; it and a few more may still be refused."""
        self.prog.poll(ID, ID_VALUE, tries=APB_ALIVE_TRIES)

    def idle(self, cycles):
        self.prog.idle(cycles)
        self.now += cycles

    def capsule_words(self, capsules, first=True, last=True):
        words = []
        for index, (p0, p1, radius) in enumerate(capsules):
            words.append(model.pack_caps_word(p0, p1, radius, first and index == 0,
                                              last and index == len(capsules) - 1))
        return words

    def frame(self, capsules, wait=True, settle=300):
        """A whole frame; by default waits until it is in and has settled."""
        for word in self.capsule_words(capsules):
            self.prog.capsule(word)
        self.frame_done(capsules)
        if wait:
            self.prog.wait_capsules()
            self.idle(settle)

    def frame_done(self, capsules):
        records = [model.caps_record(p0, p1, radius) for p0, p1, radius in capsules]
        self.seq.run([("frame", records, self.now)])
        self.frame_seq = (self.frame_seq + 1) & 0xFF

    def frame_discarded(self):
        self.seq.run([("frame_discard",)])

    def step(self, poses, figure=0, discarded=False, overrun=False, mask=MASK32, send=True, expect=True):
        """A step of poses (lists of seven angles); the expected result goes ahead of its poses."""
        flags = {"discarded": discarded, "overrun": overrun}
        word = self.seq.run([("step", poses, self.now, flags)])[0]
        result = self.seq.results[-1]
        self.last_result = result
        self.step_count += 1
        if expect:
            self.prog.expect(word, mask, figure)
        if send:
            for index, angles in enumerate(poses):
                self.prog.pose(model.pack_pose_word(angles, index == 0, index == len(poses) - 1),
                               figure if index == 0 else 0)
        return result

    def random_poses(self, count):
        return [model.random_angles(self.rng) for _ in range(count)]

    def far_capsules(self, count, z=-3000):
        """Capsules well away from any body, to fill a frame."""
        capsules = []
        for _ in range(count):
            p0 = (self.rng.randint(-3500, 3500), self.rng.randint(-3500, 3500), z + self.rng.randint(-500, 0))
            p1 = (p0[0] + self.rng.randint(-400, 400), p0[1] + self.rng.randint(-400, 400), p0[2] - self.rng.randint(0, 400))
            capsules.append((p0, clip13(p1), self.rng.randint(0, 200)))
        return capsules

    def world_point(self, pose, body, centre):
        return model.xform_point(model.fk_pose(pose, self.links)[body], centre)

    def start(self, watchdog):
        self.prog.watchdog(watchdog)
        self.prog.reset(RST | PRESET | TRST)
        self.prog.tap_reset()

    def save(self):
        return self.prog.save()


# Runs

def workload_case():
    case = Case("workload", "Peak step, 16 poses x 128 visited spheres x 32 capsules, then the uneven step", seed=11)
    prog = case.prog
    case.start(400000)
    prog.stalls(pose=0, caps=10, res=0)
    rng = case.rng

    prog.label("configure")
    base = (40.0, -25.0, 150.0)
    case.load_links(straight_links(base, 60.0))
    case.load_trees([sixteen_tree(rng) for _ in range(8)])
    case.enable()

    # One capsule beside the arm keeps every sphere near, so every tree is walked to its leaves.
    beside = ((int(base[0]) + 140, int(base[1]), 0), (int(base[0]) + 140, int(base[1]), 1000), 80)
    capsules = [beside] + case.far_capsules(31)
    poses = case.random_poses(16)

    prog.label("peak step")
    case.frame(capsules)
    result = case.step(poses, figure=1)
    assert result["visited"] == 2048, result["visited"]
    prog.wait_results()

    # Body 0 holds the whole load; the other roots sit 1 m up their own axes and clear every capsule.
    prog.label("uneven step")
    case.enable(False)
    case.load_tree(0, heavy_tree(rng))
    for body in range(1, 8):
        case.load_tree(body, root_tree((0, 0, 1000), 100))
    case.enable()
    uneven = [((int(base[0]) + 170, int(base[1]), 0), (int(base[0]) + 170, int(base[1]), 400), 80)]
    case.frame(uneven + case.far_capsules(31))
    result = case.step(case.random_poses(16), figure=2)
    assert result["visited"] == 2048, result["visited"]
    prog.wait_results()

    prog.read(STEP_COUNT, 2)
    return case



def near_capsules(case, poses, count, margin_choices):
    """Capsules placed about a threshold away from random leaves of the first pose."""
    rng = case.rng
    capsules = []
    exact = model.exact_pose(poses[0], case.links)
    while len(capsules) < count:
        body = rng.randrange(8)
        nodes = [model.unpack_tree_word(word) for word in case.trees[body]]
        leaf = rng.choice([n for n in nodes if n["leaf"]] or nodes)
        point = model.exact_point(exact[body], leaf["c"])
        radius = rng.randrange(0, 250)
        target = leaf["r"] + radius + rng.choice(margin_choices) + rng.uniform(-4.0, 4.0)
        placed = model.capsule_near(rng, point, max(target, 0.0))
        if placed is not None:
            capsules.append((placed[0], placed[1], radius))
    return capsules


def estimate_cycles(result, capsules, lanes=2):
    return result["visited"] * max(capsules, 1) // lanes


def random_case(name, seed, steps=12, poses=4, capsules=8, depth=3):
    case = Case(name, "Random links, trees, frames and steps against the model, seed %d" % seed, seed=seed)
    prog = case.prog
    rng = case.rng
    case.start(1500000)
    prog.stalls(pose=rng.choice([0, 20, 50]), caps=rng.choice([0, 20, 50]), res=rng.choice([0, 30, 70]))

    prog.label("configure")
    case.load_links(model.random_links(rng, 2048.0, 900.0))
    case.load_trees([model.build_tree(rng, depth, 3) for _ in range(8)])
    case.enable()

    cycles = 0
    done = 0
    while done < steps:
        if rng.random() < 0.4:
            prog.wait_results()
            stop = rng.randrange(0, 300)
            case.margins(stop, stop + rng.randrange(0, 300))
            case.set_body_enable(rng.choice([0xFF, 0xFF, rng.randrange(1, 256)]))
        else:
            prog.wait_results()
        poses_now = case.random_poses(rng.randint(1, poses))
        count = rng.randint(1, capsules)
        capsules_now = near_capsules(case, poses_now, count, [case.stop_margin, case.slow_margin, 500])
        capsules_now += case.far_capsules(rng.randint(0, 2))
        prog.label("frame %d" % done)
        case.frame(capsules_now)
        for _ in range(rng.randint(1, 3)):
            result = case.step(poses_now)
            cycles += estimate_cycles(result, len(capsules_now))
            done += 1
            poses_now = case.random_poses(rng.randint(1, poses))
    prog.wait_results()
    prog.read(STEP_COUNT, case.step_count)
    print("%s: about %d step cycles" % (name, cycles))
    return case



def small_world(case, seed_trees=True):
    """Straight links and sixteen-node trees near the origin, for runs about flow rather than geometry."""
    base = (30.0, 10.0, 100.0)
    case.load_links(straight_links(base, 50.0))
    if seed_trees:
        case.load_trees([sixteen_tree(case.rng) for _ in range(8)])
    return base


def scene(case, base, count, offset=None):
    """One capsule at a chosen distance from the arm's axis, and far ones to fill the frame."""
    rng = case.rng
    offset = rng.randint(150, 700) if offset is None else offset
    x, y, z = (int(v) for v in base)
    near = ((x + offset, y, rng.randint(-200, 100)), (x + offset, y + rng.randint(-100, 100), 900), rng.randint(20, 120))
    return [near] + case.far_capsules(count - 1)


def frames_case():
    case = Case("frames", "Capsule frames faster and slower than steps, no frame since reset, stale by age", seed=31)
    prog = case.prog
    rng = case.rng
    case.start(1000000)
    prog.stalls(pose=20, caps=20, res=20)
    base = small_world(case)
    case.enable()

    prog.label("no frame")
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0x01, 0x01)
    prog.write(FAULT, 0x01)
    prog.read(FAULT, 0x00, 0x01)
    prog.read(STATUS, 0, 0xFF00)

    prog.label("fresh then same")
    case.frame(scene(case, base, 6))
    prog.read(STATUS, case.frame_seq << 8, 0xFF00)
    case.step(case.random_poses(3))
    case.step(case.random_poses(3))
    prog.wait_results()

    # Each step lasts far longer than a frame takes to write, and res_ready stays high, so every step
    # takes the frame that completed while the step before it ran.
    prog.label("frames faster")
    prog.res_ready("high")
    case.frame(scene(case, base, 24))
    frames = [scene(case, base, 24) for _ in range(3)]
    for index in range(3):
        case.step(case.random_poses(8))
        for word in case.capsule_words(frames[index]):
            prog.capsule(word)
        case.frame_done(frames[index])
    prog.wait_results()
    prog.wait_capsules()
    prog.read(STATUS, case.frame_seq << 8, 0xFF00)
    case.step(case.random_poses(4))
    prog.wait_results()
    prog.res_ready("random")

    prog.label("frames slower")
    case.frame(scene(case, base, 5))
    for _ in range(3):
        case.step(case.random_poses(2))
    prog.wait_results()

    # The frame ages while the planner pauses; a later frame overtakes an unused one.
    prog.label("stale by age")
    case.set_age_limit(3000)
    case.frame(scene(case, base, 4))
    case.idle(6000)
    case.step(case.random_poses(1))
    prog.wait_results()
    case.frame(scene(case, base, 4))
    case.idle(6000)
    case.frame(scene(case, base, 4))
    case.step(case.random_poses(1))
    prog.wait_results()
    prog.read(STATUS, case.frame_seq << 8, 0xFF00)
    case.frame(scene(case, base, 4))
    case.idle(1000)
    case.step(case.random_poses(1))
    prog.wait_results()
    prog.read(STEP_COUNT, case.step_count)
    return case


def margins_case():
    case = Case("margins", "Margins, budget and body enables written mid-step, refused writes, overrun", seed=41)
    prog = case.prog
    rng = case.rng
    case.start(1000000)
    prog.stalls(pose=10, caps=10, res=10)
    base = small_world(case)
    case.enable()

    # A leaf sits between the old and the new slow margin, so the two steps must differ.
    prog.label("mid-step write")
    case.frame(scene(case, base, 8, offset=520))
    case.step(case.random_poses(16))
    first = case.last_result
    prog.poll(STATUS, 1, 1)
    case.margins(350, 600)
    case.set_body_enable(0x7E)
    case.set_budget(90000)
    second = case.step(case.random_poses(16))
    assert (first["slow"], first["stop"]) != (second["slow"], second["stop"]), (first, second)
    prog.wait_results()

    prog.label("refused margins")
    prog.write(STOP_MARGIN, 601, error=True)
    prog.write(SLOW_MARGIN, 349, error=True)
    prog.read(STOP_MARGIN, 350)
    prog.read(SLOW_MARGIN, 600)
    prog.write(STOP_MARGIN, 600)
    prog.write(SLOW_MARGIN, 600)
    prog.write(SLOW_MARGIN, 1023)
    prog.write(STOP_MARGIN, 1023)
    prog.write(SLOW_MARGIN, 1022, error=True)
    prog.write(STOP_MARGIN, 0)
    prog.write(SLOW_MARGIN, 0)
    prog.write(STOP_MARGIN, 1, error=True)
    prog.read(STOP_MARGIN, 0)
    prog.read(SLOW_MARGIN, 0)
    case.stop_margin, case.slow_margin = 0, 0
    case.margins(100, 300)
    case.set_body_enable(0xFF)

    # Clearing enable while a step runs leaves it running, and busy still closes the tree window.
    prog.label("busy window")
    case.step(case.random_poses(16))
    prog.poll(STATUS, 1, 1)
    case.enable(False)
    prog.write(TREE_ADDR, 0x100, error=True)
    prog.read(TREE_DATA_LO, error=True)
    prog.write(LINK + 4, 0x1234, error=True)
    prog.read(LINK, error=True)
    prog.wait_results()
    prog.poll(STATUS, 0, 1)
    prog.read(TREE_ADDR, 0, mask=0)
    prog.read(LINK, 16384)
    case.enable()

    prog.label("overrun")
    case.set_budget(400)
    case.step(case.random_poses(16), overrun=True)
    prog.wait_results()
    prog.read(FAULT, 0x08, 0x08)
    prog.write(FAULT, 0x08)
    case.set_budget(133000)
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0x00, 0x08)
    slot_reuse(case)
    return case


def slot_reuse(case, budget=SLOT_REUSE_BUDGET):
    """128 root-only walks against one capsule, under a budget that only eight reused slots meet."""
    prog = case.prog
    prog.label("slot reuse")
    case.enable(False)
    case.load_trees([root_tree((0, 0, 0), 50)] * 8)
    case.enable()
    case.set_budget(budget)
    prog.stalls(pose=0, caps=0, res=0)
    prog.res_ready("low")
    case.frame([((0, 0, 3000), (0, 0, 3000), 0)], settle=150)
    case.step(case.random_poses(1))

    # The first result waits at the port until all sixteen poses are through forward kinematics, so the
    # step starts with every pair ready and its time depends on the walk slots alone.
    case.step(case.random_poses(16))
    prog.wait_pose_count(prog.poses)
    case.idle(600)
    prog.res_ready("random")
    prog.wait_results()
    prog.read(FAULT, 0x00, 0x08)
    case.set_budget(133000)



def send_poses(case, poses, first=True, last=True):
    for index, angles in enumerate(poses):
        case.prog.pose(model.pack_pose_word(angles, first and index == 0, last and index == len(poses) - 1))


def send_capsules(case, capsules, first=True, last=True):
    for word in case.capsule_words(capsules, first, last):
        case.prog.capsule(word)


def flow_case():
    case = Case("flow", "Framing errors on poses and capsules, result order, res_ready held low", seed=51)
    prog = case.prog
    case.start(1000000)
    prog.stalls(pose=15, caps=15, res=15)
    base = small_world(case)
    case.enable()
    case.frame(scene(case, base, 6))

    prog.label("17 poses")
    poses = case.random_poses(17)
    case.step(poses[:16], discarded=True, send=False)
    send_poses(case, poses)
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0x22, 0x22)
    prog.write(FAULT, 0x3F)
    prog.read(FAULT, 0)

    prog.label("first before last")
    poses = case.random_poses(5)
    case.step(poses, discarded=True, send=False)
    send_poses(case, poses, last=False)
    case.step(case.random_poses(3))
    case.step(case.random_poses(1))
    prog.wait_results()

    prog.label("missing first")
    send_poses(case, case.random_poses(3), first=False)
    send_poses(case, case.random_poses(1), first=False, last=False)
    case.step(case.random_poses(16))
    prog.wait_results()
    prog.read(FAULT, 0x22, 0x22)
    prog.write(FAULT, 0x3F)

    prog.label("129 capsules")
    send_capsules(case, scene(case, base, 129))
    case.frame_discarded()
    prog.wait_capsules()
    case.idle(300)
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0x04, 0x04)
    case.frame(scene(case, base, 128))
    case.step(case.random_poses(1))
    prog.wait_results()

    prog.label("capsule first twice")
    send_capsules(case, scene(case, base, 5), last=False)
    case.frame_discarded()
    case.frame(scene(case, base, 3))
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0x04, 0x04)
    prog.write(FAULT, 0x04)

    prog.label("capsules no first")
    send_capsules(case, scene(case, base, 5), first=False)
    prog.wait_capsules()
    case.idle(300)
    case.step(case.random_poses(2))
    prog.wait_results()
    case.frame(scene(case, base, 1))
    case.step(case.random_poses(1))
    prog.wait_results()

    # The first result waits at the port while the second step is ready behind it.
    prog.label("res_ready low")
    prog.res_ready("low")
    case.frame(scene(case, base, 4))
    case.step(case.random_poses(6))
    case.step(case.random_poses(1))
    case.step(case.random_poses(2))
    case.idle(20000)
    prog.res_ready("random")
    prog.wait_results()
    prog.read(STEP_COUNT, case.step_count)
    return case


def geometry_case():
    case = Case("geometry", "Rounding boundaries, long, short and degenerate capsules, ties, depth", seed=61)
    prog = case.prog
    rng = case.rng
    case.start(1500000)
    prog.stalls(pose=10, caps=10, res=10)

    # The rounding case of the design review: a centre at (169.5, 169.5, 500) mm and a 240 mm threshold.
    prog.label("half-mm centre")
    links = [list(IDENTITY) for _ in range(8)]
    links[0][3], links[0][7], links[0][11] = 1356, 1356, 4000
    case.load_links(links)
    case.load_trees([root_tree((0, 0, 0), 0)] + [root_tree((0, 0, 1000), 0)] * 7)
    case.margins(240, 240)
    case.set_body_enable(0x01)
    case.enable()
    case.frame([((0, 0, -1000), (0, 0, 1000), 0)])
    result = case.step([[0] * 7])
    assert result["stop"] == 1, result
    prog.wait_results()

    # Thresholds met within a millimetre, with boundary angles and half-millimetre translations.
    prog.label("thresholds")
    case.enable(False)
    case.load_links(model.random_links(rng, 2048.0, 900.0))
    case.load_trees([model.build_tree(rng, 1, 3) for _ in range(8)])
    case.margins(100, 300)
    case.enable()
    for index in range(10):
        body = rng.randrange(8)
        case.set_body_enable(1 << body)
        angles = [rng.choice(model.BOUNDARY_ANGLES) for _ in range(7)]
        leaf = model.unpack_tree_word(rng.choice(case.trees[body]))
        exact = model.exact_pose(angles, case.links)
        point = model.exact_point(exact[body], leaf["c"])
        capsules = []
        for _ in range(4):
            radius = rng.randrange(0, 200)
            target = leaf["r"] + radius + rng.choice([100, 300]) + rng.choice([-0.5, 0.0, 0.5, 1.0])
            placed = model.capsule_near(rng, point, target)
            if placed:
                capsules.append((placed[0], placed[1], radius))
        case.frame(capsules)
        case.step([angles])
        prog.wait_results()

    prog.label("long and short")
    case.set_body_enable(0xFF)
    for length in (8000, 6000, 4000, 1, 2, 0, 0):
        poses = case.random_poses(1)
        world = case.world_point(poses[0], 3, model.unpack_tree_word(case.trees[3][0])["c"])
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in direction))
        half = length / 2.0
        p0 = clip13([world[a] - half * direction[a] / norm + rng.randint(-150, 150) for a in range(3)])
        p1 = clip13([world[a] + half * direction[a] / norm for a in range(3)]) if length else p0
        if length >= 6000:
            p0, p1 = (-4096, -4096, -4096), (4095, 4095, 4095)
        beyond = clip13([p1[a] + rng.randint(-300, 300) for a in range(3)])
        case.frame([(p0, p1, rng.randrange(0, 300)), (p1, beyond, 40), (beyond, beyond, 0)])
        case.step(poses)
        prog.wait_results()

    prog.label("saturation")
    case.enable(False)
    case.load_links(straight_links((-500.0, -500.0, -500.0), 0.0))
    case.load_trees([root_tree((-590, -590, -590), 0)] * 8)
    case.enable()
    case.frame([((4095, 4095, 4095), (4095, 4095, 4000), 0)])
    result = case.step([[0] * 7])
    assert result["clearance"] == 4095, result
    case.set_body_enable(0x00)
    case.step([[0] * 7])
    prog.wait_results()

    # Identical bodies and poses and a repeated capsule: the lowest pose, body and capsule win.
    prog.label("ties")
    case.set_body_enable(0xFF)
    case.enable(False)
    case.load_links([list(IDENTITY) for _ in range(8)])
    case.load_trees([sixteen_tree(random.Random(5))] * 8)
    case.enable()
    twin = ((200, 0, -100), (200, 0, 600), 30)
    case.frame(case.far_capsules(2) + [twin, twin])
    case.step([[0] * 7] * 3)
    prog.wait_results()

    prog.label("depth")
    case.enable(False)
    case.load_tree(0, chain_tree(9))
    case.load_tree(1, chain_tree(8))
    case.enable()
    case.frame([((0, 0, -500), (0, 0, 500), 100)])
    case.set_body_enable(0x02)
    result = case.step([[0] * 7])
    assert result["visited"] == 8 and result["stop"] == 1, result
    case.set_body_enable(0x03)
    case.step([[0] * 7])
    prog.wait_results()
    prog.read(FAULT, 0x10, 0x10)

    # Every node near in a full binary tree eight levels deep.
    prog.label("full depth")
    full = []
    for index in range(255):
        level = int(math.log2(index + 1))
        leaf = level == 7
        full.append(node((rng.randint(-50, 50), rng.randint(-50, 50), rng.randint(-50, 50)), 100 - 10 * level,
                         first=0 if leaf else 2 * index + 1, count=1 if leaf else 2, leaf=int(leaf)))
    case.enable(False)
    case.load_tree(2, full)
    case.enable()
    case.set_body_enable(0x06)
    result = case.step([[0] * 7])
    assert result["visited"] == 255 + 8, result
    prog.wait_results()

    # Wide groups at every level, in four bodies and two poses, so all eight walk slots see every stack
    # level and sibling position. Pose 1 turns the bodies a quarter turn, so its spheres differ from
    # pose 0's, and each step puts its only capsule on one deep leaf of one pose.
    prog.label("wide trees")
    case.enable(False)
    case.load_links([list(IDENTITY) for _ in range(8)])
    wide = {}
    for body in range(1, 5):
        wide[body] = wide_tree(rng, body, ((body - 1) * 2, (body - 1) * 2 + 1))
        case.load_tree(body, wide[body][0])
    case.enable()
    case.set_body_enable(0x1E)
    case.margins(0, 1000)
    poses = [[0] * 7, [1 << 16] + [0] * 6]
    for index in range(16):
        pose = index % 2
        body = 1 + (index // 2) % 4
        nodes, ancestor = wide[body]
        line = ((body - 1) * 2) + (index // 8)
        leaves = [i for i, n in enumerate(nodes) if n["leaf"] and ancestor[i] == line and nodes[i]["r"] == 5]
        target = nodes[rng.choice(leaves)]
        point = case.world_point(poses[pose], body, target["c"])
        case.frame([(point, point, 0)], settle=150)
        result = case.step(poses)
        assert (result["stop"], result["pose"], result["body"]) == (1, pose, body), (index, result)
        assert result["visited"] == 2 * 4 * 233, result
        prog.wait_results()

    # Eight poses of one body fill the eight walk slots in pose order, because res_ready holds the
    # previous result until all eight poses are ready. Each step puts its capsule on the target leaf of
    # one pose, so that slot alone must descend its path and, at every level, pick one of two siblings.
    prog.label("walk slots")
    case.enable(False)
    case.load_links([list(IDENTITY) for _ in range(8)])
    targets = {}
    for body in range(1, 8):
        nodes, targets[body] = slot_tree(rng, body)
        case.load_tree(body, nodes)
    case.enable()
    slot_steps(case, range(1, 8), targets)
    prog.wait_results()
    case.enable(False)
    nodes, targets[1] = slot_tree(rng, 0)
    case.load_tree(1, nodes)
    case.enable()
    slot_steps(case, [1], targets)
    prog.wait_results()
    case.margins(100, 300)
    case.set_body_enable(0xFF)
    return case


def slot_steps(case, bodies, targets):
    prog = case.prog
    poses = [[(slot - 4) << 15] + [0] * 6 for slot in range(8)]
    case.margins(0, 1000)
    prog.res_ready("low")
    case.set_body_enable(1 << bodies[0])
    case.frame([((0, 0, 3000), (0, 0, 3000), 0)], settle=150)
    case.step(poses[:1])
    for body in bodies:
        prog.poll(STATUS, 0, 1)
        case.set_body_enable(1 << body)
        for slot in range(8):
            point = case.world_point(poses[slot], body, targets[body])
            case.frame([(point, point, 0)], settle=150)
            result = case.step(poses)
            assert (result["pose"], result["body"]) == (slot, body), (slot, body, result)
            prog.wait_pose_count(prog.poses)
            case.idle(600)
            prog.res_ready("high")
            case.idle(8)
            prog.res_ready("low")
    prog.res_ready("random")



def apb_case():
    case = Case("apb", "APB registers, tree window, link parameters and every PSLVERR case", seed=71)
    prog = case.prog
    rng = case.rng
    case.start(600000)

    prog.label("reset values")
    for address, value in ((ID, ID_VALUE), (CTRL, 0), (STATUS, 0), (FAULT, 0), (STOP_MARGIN, 100),
                           (SLOW_MARGIN, 300), (CYCLE_BUDGET, 133000), (BODY_ENABLE, 0xFF),
                           (FRAME_AGE_LIMIT, 133000), (STEP_COUNT, 0), (TREE_ADDR, 0)):
        prog.read(address, value)
    for block in range(8):
        for term in range(12):
            prog.read(LINK + 64 * block + 4 * term, 16384 if term in (0, 5, 10) else 0)

    prog.label("read and write")
    prog.write(CTRL, MASK32)
    prog.read(CTRL, 1)
    prog.write(CTRL, 0)
    prog.read(CTRL, 0)
    for address, width in ((CYCLE_BUDGET, 20), (BODY_ENABLE, 8), (FRAME_AGE_LIMIT, 24)):
        for value in (MASK32, 0, 0xA5A5A5A5, 0x5A5A5A5A):
            prog.write(address, value)
            prog.read(address, value & ((1 << width) - 1))
    prog.write(SLOW_MARGIN, 0xFFFFFC00 | 700)
    prog.read(SLOW_MARGIN, 700)
    prog.write(STOP_MARGIN, 0xFFFFFC00 | 650)
    prog.read(STOP_MARGIN, 650)
    prog.write(FAULT, MASK32)
    prog.read(FAULT, 0)

    prog.label("tree window")
    prog.write(TREE_ADDR, 0x307)
    prog.write(TREE_DATA_LO, 0x56789ABC)
    prog.write(TREE_DATA_HI, 0x00001234)
    prog.read(TREE_ADDR, 0x308)
    prog.read(TREE_DATA_HI, 0x00001234)
    prog.write(TREE_ADDR, 0x307)
    prog.read(TREE_DATA_LO, 0x56789ABC)
    prog.read(TREE_DATA_HI, 0x00001234)
    prog.read(TREE_ADDR, 0x308)
    prog.write(TREE_ADDR, 0xFFFFF8FF)
    prog.read(TREE_ADDR, 0x0FF)
    words = {}
    for body in range(8):
        for node_index in (0, 1, 254, 255):
            words[(body, node_index)] = rng.getrandbits(64)
    for body in range(8):
        prog.write(TREE_ADDR, (body << 8) | 254)
        for node_index in (254, 255, 0, 1):
            word = words[(body, node_index)]
            prog.write(TREE_DATA_LO, word & MASK32)
            prog.write(TREE_DATA_HI, word >> 32)
        prog.read(TREE_ADDR, (body << 8) | 2)
    for body in range(8):
        prog.write(TREE_ADDR, (body << 8) | 255)
        for node_index in (255, 0, 1):
            word = words[(body, node_index)]
            prog.read(TREE_DATA_LO, word & MASK32)
            prog.read(TREE_DATA_HI, word >> 32)
        prog.read(TREE_ADDR, (body << 8) | 2)

    # A refused access right before a tree word access must not leave its error behind.
    prog.write(TREE_ADDR, 0x500)
    prog.read(0x0FC, error=True)
    prog.write(TREE_DATA_LO, 0x13572468)
    prog.write(0x0F8, 1, error=True)
    prog.write(TREE_DATA_HI, 0x0ACE)
    prog.write(TREE_ADDR, 0x500)
    prog.read(0x001, error=True)
    prog.read(TREE_DATA_LO, 0x13572468)
    prog.write(ID, 0, error=True)
    prog.read(TREE_DATA_HI, 0x0ACE)

    prog.label("link terms")
    for block in range(8):
        for term in range(12):
            value = rng.randrange(-32768, 32768)
            prog.write(LINK + 64 * block + 4 * term, (value & 0xFFFF) | (rng.getrandbits(16) << 16))
            prog.read(LINK + 64 * block + 4 * term, value & MASK32)

    prog.label("bad addresses")
    for address in (0x028, 0x02C, 0x03C, 0x040, 0x0FC, 0x300, 0x7FC, 0xFFC, 0x130, 0x13C, 0x2F0, 0x2FC):
        prog.read(address, error=True)
        prog.write(address, MASK32, error=True)
    for address in (0x001, 0x002, 0x003, 0x006, 0x031, 0x101):
        prog.read(address, error=True)
        prog.write(address, MASK32, error=True)
    prog.read(CTRL, 0)
    for address in (ID, STATUS, STEP_COUNT):
        prog.write(address, MASK32, error=True)
    prog.read(ID, ID_VALUE)
    prog.read(STATUS, 0)
    prog.read(STEP_COUNT, 0)

    prog.label("enabled window")
    prog.write(TREE_ADDR, 0x100)
    prog.write(CTRL, 1)
    prog.write(TREE_ADDR, 0x200, error=True)
    prog.read(TREE_ADDR, error=True)
    prog.write(TREE_DATA_LO, 1, error=True)
    prog.read(TREE_DATA_LO, error=True)
    prog.write(TREE_DATA_HI, 1, error=True)
    prog.read(TREE_DATA_HI, error=True)
    prog.write(LINK + 4, 7, error=True)
    prog.read(LINK + 4, error=True)
    prog.write(CTRL, 0)
    prog.read(TREE_ADDR, 0x100)

    prog.label("refused margins")
    prog.write(STOP_MARGIN, 701, error=True)
    prog.write(SLOW_MARGIN, 649, error=True)
    prog.read(STOP_MARGIN, 650)
    prog.read(SLOW_MARGIN, 700)
    prog.write(STOP_MARGIN, 700)
    prog.write(STOP_MARGIN, 100)
    prog.write(SLOW_MARGIN, 300)

    # Any access while the clk domain is held in reset is refused and reads zero.
    prog.label("clk in reset")
    prog.reset(RST, length_ns=3000, background=True)
    prog.pclk_idle(2)
    prog.read(ID, error=True)
    prog.write(CTRL, 1, error=True)
    prog.read(STOP_MARGIN, error=True)
    prog.reset_wait()
    case.apb_alive()
    prog.read(CTRL, 0)
    prog.read(LINK, 16384)
    prog.read(LINK + 4, 0)
    return case



def restore(case, base):
    """Links, margins and enable again after rst_n; the tree banks keep their words."""
    case.load_links(straight_links(base, 50.0))
    case.enable()


def resets_case():
    case = Case("resets", "Each reset alone and together in mid-traffic, with clk held, first access after each, random start", seed=81)
    prog = case.prog
    rng = case.rng
    case.start(1200000)
    prog.stalls(pose=10, caps=10, res=10)
    base = small_world(case)
    case.enable()
    case.frame(scene(case, base, 4))
    case.step(case.random_poses(2))
    prog.wait_results()

    # rst_n after pose 5 of a step and capsule 19 of a 40-capsule frame. The tails arrive after the
    # reset without first flags and must be dropped.
    prog.label("rst_n mid-step")
    poses = case.random_poses(16)
    capsules = scene(case, base, 40)
    pose_words = [model.pack_pose_word(angles, index == 0, index == 15) for index, angles in enumerate(poses)]
    caps_words = case.capsule_words(capsules)
    for word in pose_words[:5]:
        prog.pose(word)
    for word in caps_words[:19]:
        prog.capsule(word)
    prog.wait_pose_count(prog.poses)
    prog.wait_capsule_count(prog.capsules)
    prog.reset(RST)
    case.seq.run([("reset",)])
    case.core_reset_state()
    for word in pose_words[5:]:
        prog.pose(word)
    for word in caps_words[19:]:
        prog.capsule(word)
    case.apb_alive()
    prog.wait_poses()
    prog.wait_capsules()
    prog.read(STEP_COUNT, 0)
    prog.read(STATUS, 0)
    restore(case, base)
    case.frame(scene(case, base, 5))
    case.step(case.random_poses(3))
    prog.wait_results()
    prog.read(STEP_COUNT, 1)

    # Words that wait at the ports during reset go in on the first cycle that the ports allow.
    prog.label("rst_n first cycle")
    prog.reset(RST, background=True)
    case.seq.run([("reset",)])
    case.core_reset_state()
    capsules = scene(case, base, 6)
    send_capsules(case, capsules)
    prog.reset_wait()
    prog.wait_capsules()
    case.frame_done(capsules)
    case.apb_alive()
    restore(case, base)
    case.idle(300)
    case.step(case.random_poses(2))
    prog.wait_results()

    prog.reset(RST, background=True)
    case.seq.run([("reset",)])
    case.core_reset_state()
    case.step(case.random_poses(1))
    prog.reset_wait()
    case.apb_alive()
    prog.wait_poses()
    restore(case, base)
    prog.wait_results()
    prog.read(FAULT, 0x01, 0x01)

    # rst_n at different points of a running traversal, with verdicts and results in flight
    prog.label("rst_n traversal")
    for delay_ns in (90, 700, 2300):
        case.frame(scene(case, base, 6))
        case.step(case.random_poses(16), expect=False)
        prog.poll(STATUS, 1, 1)
        prog.reset(RST, background=True, delay_ps=delay_ns * 1000)
        prog.reset_wait()
        prog.flush(results=True, poses=True)
        case.seq.run([("reset",)])
        case.core_reset_state()
        case.apb_alive()
        prog.wait_poses()
        restore(case, base)
        case.frame(scene(case, base, 3))
        case.step(case.random_poses(3))
        prog.wait_results()
        prog.read(STEP_COUNT, 1)

    # presetn in the middle of an APB read while a step runs; the step and the registers carry on.
    prog.label("presetn alone")
    case.margins(120, 330)
    case.frame(scene(case, base, 8))
    case.step(case.random_poses(12))
    prog.poll(STATUS, 1, 1)
    prog.reset(PRESET, background=True, delay_ps=30000)
    prog.read(STOP_MARGIN, 120, either=True)
    prog.reset_wait()
    prog.read(STOP_MARGIN, 120)
    prog.read(SLOW_MARGIN, 330)
    prog.read(CTRL, 1)
    prog.wait_results()
    prog.reset(PRESET)
    prog.read(ID, ID_VALUE)

    # trst_n in the middle of a DR shift while a step runs; the TAP comes back with IDCODE selected.
    prog.label("trst_n alone")
    case.step(case.random_poses(12))
    prog.tap_ir(IR_LENGTH, IR_BYPASS)
    prog.reset(TRST, background=True, delay_ps=400000)
    prog.tap_dr(32, 0xFFFFFFFF)
    prog.reset_wait()
    prog.tap_clocks(TAP_RESET_EDGES, 0)
    prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    prog.wait_results()
    prog.read(STOP_MARGIN, 120)

    prog.label("all together")
    case.frame(scene(case, base, 8))
    prog.res_ready("low")
    poses = case.random_poses(10)
    case.step(poses, expect=False)
    prog.idle(400)
    prog.reset(RST | PRESET | TRST, background=True)
    prog.read(ID, ID_VALUE, either=True)
    prog.reset_wait()
    prog.flush(results=True)
    prog.res_ready("random")
    case.seq.run([("reset",)])
    case.core_reset_state()
    case.apb_alive()
    prog.read(STOP_MARGIN, 100)
    prog.tap_clocks(TAP_RESET_EDGES, 0)
    prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    restore(case, base)
    case.frame(scene(case, base, 3))
    case.step(case.random_poses(2))
    prog.wait_results()

    held_resets(case)
    held_start(case)

    prog.label("random start")
    prog.random_traffic(3000)
    prog.flush(poses=True, capsules=True, withdraw=True)
    prog.reset(RST | PRESET | TRST)
    prog.flush(results=True)
    case.seq.run([("reset",)])
    case.core_reset_state()
    case.apb_alive()
    for address, value in ((CTRL, 0), (STATUS, 0), (FAULT, 0), (STOP_MARGIN, 100), (SLOW_MARGIN, 300),
                           (STEP_COUNT, 0)):
        prog.read(address, value)
    prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    case.load_trees([sixteen_tree(rng) for _ in range(8)])
    restore(case, base)
    case.frame(scene(case, base, 5))
    case.step(case.random_poses(4))
    prog.wait_results()
    return case


def held_reset(case, scan):
    """rst_n with clk stopped. Through the synchronizer the domain still sees two clk edges in reset, so
    we also reset in scan mode, where rst_n reaches the flops directly and no edge falls inside it."""
    prog = case.prog
    if scan:
        prog.tap_ir(IR_LENGTH, IR_SCAN_MODE)
    prog.reset(RST)
    prog.clk_release()
    case.idle(16)
    if scan:
        prog.tap_reset()
    case.seq.run([("reset",)])
    case.core_reset_state()
    case.apb_alive()


def held_resets(case):
    """A one-sphere step, whose only verdict lies a fixed time before its result. Each attempt measures
    that time on one step and stops clk a few cycles before the result of the next, which covers every
    cycle from the verdict leaving its lane to the result register."""
    prog = case.prog
    prog.label("clk held")
    case.enable(False)
    case.load_tree(0, root_tree((150, 0, 400), 60))
    prog.stalls(pose=0, caps=0, res=0)
    capsule = ((300, 0, 0), (300, 0, 800), 40)
    poses = [[0] * 7]
    attempts = [(False, 4)] + [(True, before) for before in range(1, 8)]
    for index in range(len(attempts) + 1):
        case.set_body_enable(0x01)
        case.enable()
        case.frame([capsule], settle=150)
        case.step(poses)
        prog.wait_results()
        if index == len(attempts):
            break
        scan, before = attempts[index]
        prog.latency()
        case.step(poses, expect=False)
        prog.wait_poses()
        prog.clk_hold(before_result=before)
        held_reset(case, scan)
    prog.stalls(pose=10, caps=10, res=10)


def held_start(case):
    """A start word loaded while clk stands in BIST mode, then a reset in scan mode and Test-Logic-Reset,
    which clears BIST_CTRL. BIST mode after that must start no run, so tree bank T0 keeps its words."""
    prog = case.prog
    prog.label("start held")
    case.enable(False)
    prog.tap_reset()
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    case.idle(20)
    prog.clk_hold()
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, bist_word(), 0x0000, 0xFFFF)
    held_reset(case, scan=True)
    words = [case.rng.getrandbits(64) for _ in range(4)]
    case.load_tree(0, words)
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    case.idle(3000)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, 0xFFFFFFFF)
    prog.tap_reset()
    prog.write(TREE_ADDR, 0)
    for word in words:
        prog.read(TREE_DATA_LO, word & MASK32)
        prog.read(TREE_DATA_HI, word >> 32)


def crossing_case():
    case = Case("crossing", "rst_n and presetn in every cycle of an APB transfer into clk, each alone and together", seed=91)
    prog = case.prog
    case.start(1200000)

    # The write is refused or executed, but rst_n restores the reset value either way.
    prog.label("rst_n in transfer")
    for offset in range(32):
        prog.write(STOP_MARGIN, 50)
        prog.reset(RST, background=True, delay_ps=offset * 7500 + 1300)
        prog.write(STOP_MARGIN, 60, either=True)
        prog.reset_wait()
        case.apb_alive()
        prog.read(STOP_MARGIN, 100)

    # presetn ends the transfer on the APB side; the clk side runs the write or drops it, never half of it.
    prog.label("presetn in transfer")
    for offset in range(24):
        prog.write(STOP_MARGIN, 50)
        prog.reset(PRESET, background=True, delay_ps=offset * 10000 + 3100)
        prog.write(STOP_MARGIN, 60 + offset, either=True)
        prog.reset_wait()
        prog.read_either(STOP_MARGIN, 50, 60 + offset)
        prog.read(ID, ID_VALUE)

    prog.label("both in transfer")
    for offset in range(24):
        prog.write(SLOW_MARGIN, 500)
        prog.reset(RST | PRESET, background=True,
                   delay_ps=offset * 9100 + 700)
        prog.write(SLOW_MARGIN, 400, either=True)
        prog.reset_wait()
        case.apb_alive()
        prog.read(SLOW_MARGIN, 300)
    return case



def bist_word(inject=None):
    if inject is None:
        return 0x0001
    macro, port, address = inject
    return 0x0003 | (macro << 2) | (port << 6) | (address << 7)


def bist_status(inject=None):
    if inject is None:
        return 0x00000003
    macro, port, address = inject
    return 0x00000001 | (1 << (2 + macro)) | (macro << 17) | (port << 21) | (address << 22)


def bist_run(case, inject=None):
    prog = case.prog
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE, 0b001, 0b111)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000)
    prog.tap_dr(16, bist_word(inject), 0x0000, 0xFFFF)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, 0xFFFFFFFF)
    prog.idle(BIST_CYCLES)
    prog.tap_poll(32, 0x1, 0x1, tries=40)
    prog.tap_dr(32, 0, bist_status(inject), 0xFFFFFFFF)


def tap_case():
    case = Case("tap", "TAP IDCODE and BYPASS, BIST on all 15 macros, injected failures, resets during BIST start", seed=101)
    prog = case.prog
    case.start(600000)

    prog.label("idcode")
    prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    prog.tap_ir(IR_LENGTH, IR_IDCODE, 0b001, 0b111)
    prog.tap_dr(32, 0xFFFFFFFF, IDCODE_VALUE, 0xFFFFFFFF)
    prog.tap_dr(40, 0xA5_0000_0000, IDCODE_VALUE, 0xFFFFFFFFFF)

    prog.label("bypass")
    for code in (IR_BYPASS, 0b000, 0b110):
        prog.tap_ir(IR_LENGTH, code, 0b001, 0b111)
        prog.tap_dr(16, 0xA5C3, 0x4B86, 0xFFFF)
        prog.tap_dr(1, 1, 0, 1)
    prog.tap_reset()
    prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)

    # Scan mode with scan_en low and the resets high leaves the registers as they were.
    prog.label("scan_mode code")
    prog.write(STOP_MARGIN, 77)
    prog.write(BODY_ENABLE, 0x5A)
    prog.tap_ir(IR_LENGTH, IR_SCAN_MODE, 0b001, 0b111)
    prog.tap_dr(8, 0x3C, 0x78, 0xFF)
    prog.idle(100)
    prog.tap_reset()
    prog.read(ID, ID_VALUE)
    prog.read(STOP_MARGIN, 77)
    prog.read(BODY_ENABLE, 0x5A)

    # BIST mode without a start word selects the bypass register and starts no run.
    prog.label("bist_mode code")
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE, 0b001, 0b111)
    prog.tap_dr(8, 0x3C, 0x78, 0xFF)
    prog.idle(1500)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, 0xFFFFFFFF)
    prog.tap_reset()

    # A start word without BIST mode must not touch the macros.
    prog.label("start, no mode")
    words = [case.rng.getrandbits(61) for _ in range(4)]
    case.load_tree(0, words)
    prog.tap_ir(IR_LENGTH, IR_BYPASS)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, bist_word())
    prog.idle(1500)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, 0xFFFFFFFF)
    prog.tap_reset()
    prog.write(TREE_ADDR, 0)
    for word in words:
        prog.read(TREE_DATA_LO, word & MASK32)
        prog.read(TREE_DATA_HI, word >> 32)

    prog.label("bist clean")
    bist_run(case)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000, 0x0001, 0xFFFF)

    prog.label("bist tree bank")
    bist_run(case, (5, 0, 0xC3))

    # rst_n in each clk cycle of the crossing that starts a run
    prog.label("rst_n at start")
    prog.tap_reset()
    for offset in range(16):
        prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
        prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
        prog.tap_dr(16, 0x0000)
        prog.reset(RST, background=True, delay_ps=21 * 50000 + offset * 7500)
        prog.tap_dr(16, bist_word())
        prog.reset_wait()
        prog.idle(20)
        prog.tap_dr(16, 0x0000)
    prog.tap_reset()

    prog.label("bist capsule B")
    bist_run(case, (13, 1, 0x5A))
    prog.tap_reset()
    case.apb_alive()
    return case



# Accesses and BIST captures that a reset cuts short

OP.update(APB_CUT=0x28, TREE_CHECK=0x29, TAP_DR2=0x2A)

# An APB access that follows one on the bench starts its setup phase one pclk period later.
PCLK_NS = 20

# An access that rst_n meets can end normally only if rst_n falls this long after its access phase
# starts, and otherwise ends with PSLVERR at most CUT_ERROR_PS after the fall.
REGISTER_ANSWER_PS = 60000
TREE_ANSWER_PS = 100000
CUT_ERROR_PS = 80000

# Every access whose setup phase starts 18 clk cycles and three pclk cycles (195 ns) or more after
# rst_n rises is answered. Ten pclk edges after the rise put the next setup phase 200 to 220 ns after it.
ANSWER_PCLK_EDGES = 10

# A DR scan from Run-Test/Idle captures on the fourth rising tck edge after the edge that ended the
# TAP command before it.
CAPTURE_EDGE_NS = 200

# The tester's own run is captured once 140 cycles before its done is due. A run that had already
# started at the Update-IR of BIST_MODE is done about 160 cycles before that capture. Without the idle
# time, the capture comes 97 cycles (725 ns) after the change of BIST_CTRL.
EARLY_IDLE = BIST_CYCLES - 140 - 97

CUT_READS = {ID: ID_VALUE, STOP_MARGIN: 150, SLOW_MARGIN: 450, CYCLE_BUDGET: 5000, BODY_ENABLE: 0x5A,
             FRAME_AGE_LIMIT: 0x012345}


def apb_cut(prog, address, value, write=False, answer_ps=REGISTER_ANSWER_PS):
    prog.op("APB_CUT", arg=int(write), a=address | (answer_ps << 32) | (CUT_ERROR_PS << 64), b=value & MASK32)


def tree_check(prog, address, written, old, by_address=False):
    prog.op("TREE_CHECK", arg=int(by_address), a=(old << 64) | written, b=address)


def tap_dr_either(prog, length, first, second, value=0):
    prog.op("TAP_DR2", arg=length, a=value, b=(second << 64) | first)


def answered_after_reset(prog):
    prog.reset_wait()
    prog.pclk_idle(ANSWER_PCLK_EDGES)
    prog.read(ID, ID_VALUE)


def reset_cut_case():
    case = Case("reset_cut", "rst_n falling at every ns of the answer of register reads and tree word writes, presetn in tree word writes", seed=121)
    prog = case.prog
    rng = case.rng
    case.start(150000)

    # A read that rst_n cuts ends with PSLVERR and zero, or normally with the value written before it.
    prog.label("reads cut")
    for address, value in CUT_READS.items():
        for fall_ns in range(70, 150):
            if address == ID:
                prog.read(ID, ID_VALUE)
            else:
                prog.write(address, value)
            prog.reset(RST, length_ns=200, background=True, delay_ps=(PCLK_NS + fall_ns) * 1000)
            apb_cut(prog, address, value)
            answered_after_reset(prog)

    # A TREE_DATA_HI write that ends without PSLVERR has stored its word. One that ends with it leaves
    # the old word or the new one, never a mix, because the bank keeps its contents through rst_n.
    prog.label("tree words cut")
    body = 5
    falls = range(60, 160)
    old_words = [rng.getrandbits(64) for _ in falls]
    case.load_tree(body, old_words)
    for node_index, fall_ns in enumerate(falls):
        address = (body << 8) | node_index
        word = rng.getrandbits(64)
        prog.write(TREE_ADDR, address)
        prog.write(TREE_DATA_LO, word & MASK32)
        prog.reset(RST, length_ns=200, background=True, delay_ps=(PCLK_NS + fall_ns) * 1000)
        apb_cut(prog, TREE_DATA_HI, word >> 32, write=True, answer_ps=TREE_ANSWER_PS)
        answered_after_reset(prog)
        tree_check(prog, address, word, old_words[node_index])
    case.core_reset_state()

    # presetn leaves a tree word written together with its TREE_ADDR increment, or neither.
    prog.label("presetn in tree")
    body = 6
    falls = range(20, 200, 3)
    old_words = [rng.getrandbits(64) for _ in falls]
    case.load_tree(body, old_words)
    for node_index, fall_ns in enumerate(falls):
        address = (body << 8) | node_index
        word = rng.getrandbits(64)
        prog.write(TREE_ADDR, address)
        prog.write(TREE_DATA_LO, word & MASK32)
        prog.reset(PRESET, background=True, delay_ps=(PCLK_NS + fall_ns) * 1000)
        prog.write(TREE_DATA_HI, word >> 32, either=True)
        prog.reset_wait()
        tree_check(prog, address, word, old_words[node_index], by_address=True)
    return case


def status_at_reset(case, before_capture_ns):
    """After a clean run: BIST_CTRL back to 0, BIST_STATUS selected, and rst_n falling the given time
    before the Capture-DR edge. The capture holds the whole result or zero, and the next one, many tck
    edges later, zero."""
    prog = case.prog
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000, bist_word(), 0xFFFF)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.reset(RST, background=True, delay_ps=(CAPTURE_EDGE_NS - before_capture_ns) * 1000)
    tap_dr_either(prog, 32, bist_status(), 0)
    prog.reset_wait()
    prog.tap_dr(32, 0, 0, MASK32)


def bist_cut_case():
    case = Case("bist_cut", "BIST runs cut by SCAN_MODE, and BIST_STATUS captured as rst_n falls", seed=131)
    prog = case.prog
    case.start(320000)

    # BIST mode with BIST_CTRL 0 after a cut run starts nothing, so tree bank T0 keeps its words.
    prog.label("cut, no start")
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000)
    prog.tap_dr(16, bist_word(), 0x0000, 0xFFFF)
    prog.idle(3000)
    prog.tap_ir(IR_LENGTH, IR_SCAN_MODE)
    prog.idle(2000)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, MASK32)
    prog.tap_reset()
    words = [case.rng.getrandbits(64) for _ in range(4)]
    case.load_tree(0, words)
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    prog.idle(3000)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, MASK32)
    prog.tap_reset()
    prog.write(TREE_ADDR, 0)
    for word in words:
        prog.read(TREE_DATA_LO, word & MASK32)
        prog.read(TREE_DATA_HI, word >> 32)

    # A run cut in its middle and waited out, then the tester's own run, which must take the whole
    # run length from its own start word.
    prog.label("run after cut")
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000)
    prog.tap_dr(16, bist_word(), 0x0000, 0xFFFF)
    prog.idle(20000)
    prog.tap_ir(IR_LENGTH, IR_SCAN_MODE)
    prog.idle(20000)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.tap_dr(32, 0, 0, MASK32)
    prog.tap_reset()
    prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
    prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
    prog.tap_dr(16, 0x0000, 0x0000, 0xFFFF)
    prog.tap_dr(16, bist_word(), 0x0000, 0xFFFF)
    prog.tap_ir(IR_LENGTH, IR_BIST_STATUS)
    prog.idle(EARLY_IDLE)
    prog.tap_dr(32, 0, 0, 0x1)
    prog.tap_poll(32, 0x1, 0x1, tries=2)
    prog.tap_dr(32, 0, bist_status(), MASK32)

    # rst_n from 5 to 140 ns before the capture edge, which covers the two tck edges that the done
    # synchronizer needs and one after them.
    prog.label("status at rst_n")
    for index, before_ns in enumerate((5, 40, 60, 95, 140)):
        if index > 0:
            bist_run(case)
        status_at_reset(case, before_ns)
    prog.tap_reset()
    case.apb_alive()
    case.core_reset_state()
    return case


def trst_case():
    case = Case("trst", "trst_n alone, a scan in the first TCK cycle after it, and trst_n while a BIST run starts", seed=111)
    prog = case.prog
    case.start(400000)

    prog.label("first cycle")
    for offset in range(4):
        prog.tap_ir(IR_LENGTH, IR_BYPASS)
        prog.reset(TRST, delay_ps=offset * 13000)
        prog.tap_clocks(TAP_RESET_EDGES, 0)
        prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    for offset in range(4):
        prog.tap_ir(IR_LENGTH, IR_BYPASS)
        prog.reset(TRST, background=True, delay_ps=300000 + offset * 50000)
        prog.tap_dr(40, 0xFF_FFFF_FFFF)
        prog.reset_wait()
        prog.tap_clocks(TAP_RESET_EDGES, 0)
        prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)

    # trst_n in each TCK cycle around the Update-DR that starts a run; it clears the mode and the run.
    prog.label("bist start")
    for offset in range(6):
        prog.tap_reset()
        prog.tap_ir(IR_LENGTH, IR_BIST_MODE)
        prog.tap_ir(IR_LENGTH, IR_BIST_CTRL)
        prog.tap_dr(16, 0x0000)
        prog.reset(TRST, background=True, delay_ps=(19 + offset) * 50000)
        prog.tap_dr(16, bist_word())
        prog.reset_wait()
        prog.tap_clocks(TAP_RESET_EDGES, 0)
        prog.tap_dr(32, 0, IDCODE_VALUE, 0xFFFFFFFF)
    prog.tap_reset()
    bist_run(case)
    prog.tap_reset()
    return case


# Steps that end early, and dropped pose words

# A step that ends early has its result loaded at most BUDGET_DRAIN cycles after its budget runs out.
# PORT_CYCLES adds the way from the first pose handshake to the step's start in forward kinematics
# and from the result register to the result handshake, with res_ready high.
BUDGET_DRAIN = 1200
PORT_CYCLES = 16
STALL_BUDGET = 5000
MIDWALK_BUDGET = 1500
FK_POSE_CYCLES = 400


def open_step(case, poses, figure, **flags):
    """A step whose poses stop before its last flag; the expected result goes ahead of them."""
    result = case.step(poses, figure=figure, send=False, **flags)
    for index, angles in enumerate(poses):
        case.prog.pose(model.pack_pose_word(angles, index == 0, False), figure if index == 0 else 0)
    case.prog.wait_pose_count(case.prog.poses)
    return result


def result_by_budget(case, waited=0):
    case.prog.wait_results(case.budget + BUDGET_DRAIN + PORT_CYCLES - waited)


def fault_is(case, value):
    case.prog.read(FAULT, value)
    case.prog.write(FAULT, 0x3F)


def stall_case():
    case = Case("stall", "Steps whose later poses never come or come late: overrun, no frame, depth fault", seed=121)
    prog = case.prog
    case.start(200000)
    prog.stalls(pose=0, caps=0, res=0)
    prog.res_ready("high")
    base = small_world(case)
    case.set_budget(STALL_BUDGET)
    case.enable()

    prog.label("no frame")
    result = open_step(case, case.random_poses(2), figure=3)
    assert result["clearance"] == model.CLEAR_MIN and result["stale"] == 0, result
    result_by_budget(case)
    fault_is(case, 0x01)

    # Forward kinematics still computes the ended step's poses, and the next step starts after them.
    # Its first flag is a framing error of the ended step, as is that of every step below that follows
    # a step without its last pose. A newer frame completes while the step holds the first, so the
    # third waits at the port until the step ends.
    prog.label("two poses")
    case.idle(2 * FK_POSE_CYCLES)
    case.frame(scene(case, base, 4))
    open_step(case, case.random_poses(2), figure=4, overrun=True)
    prog.poll(STATUS, 1, 1, tries=10)
    newer = [scene(case, base, 2) for _ in range(2)]
    send_capsules(case, newer[0])
    case.frame_done(newer[0])
    send_capsules(case, newer[1])
    result_by_budget(case)
    prog.wait_capsules(300)
    case.frame_done(newer[1])
    fault_is(case, 0x0A)
    case.idle(150)
    case.step(case.random_poses(2))
    prog.wait_results()
    fault_is(case, 0x02)

    prog.label("late poses")
    open_step(case, case.random_poses(2), figure=5, overrun=True)
    result_by_budget(case)
    fault_is(case, 0x08)
    send_poses(case, case.random_poses(3), first=False)
    prog.wait_poses(2000)
    case.step(case.random_poses(3))
    prog.wait_results()
    fault_is(case, 0x00)

    # Every lane holds a sphere for 128 cycles when the budget runs out, so the drain is at its longest.
    prog.label("128 capsules")
    case.set_budget(MIDWALK_BUDGET)
    case.frame(scene(case, base, 128))
    open_step(case, case.random_poses(2), figure=6, overrun=True)
    result_by_budget(case)
    fault_is(case, 0x08)

    # The rest of the step comes during the drain. Its forward kinematics would take far longer.
    prog.label("late in drain")
    open_step(case, case.random_poses(2), figure=7, overrun=True)
    case.idle(MIDWALK_BUDGET + 8)
    send_poses(case, case.random_poses(14), first=False)
    result_by_budget(case, MIDWALK_BUDGET + 8)
    prog.wait_poses(14 * 2 * FK_POSE_CYCLES)
    fault_is(case, 0x0A)
    case.set_budget(STALL_BUDGET)
    case.frame(scene(case, base, 3))
    case.step(case.random_poses(1))
    prog.wait_results()
    fault_is(case, 0x00)

    prog.label("depth")
    case.enable(False)
    case.load_tree(0, chain_tree(9))
    case.enable()
    case.set_body_enable(0x01)
    case.frame([((0, 0, -500), (0, 0, 500), 100)])
    result = open_step(case, [[0] * 7] + case.random_poses(1), figure=8)
    assert result["clearance"] == model.CLEAR_MIN and result["visited"] >= 8, result
    result_by_budget(case)
    fault_is(case, 0x10)

    prog.label("after depth")
    case.enable(False)
    case.load_tree(0, sixteen_tree(case.rng))
    case.enable()
    case.set_body_enable(0xFF)
    case.frame(scene(case, base, 3))
    case.step(case.random_poses(2))
    prog.wait_results()
    fault_is(case, 0x02)
    prog.read(STEP_COUNT, case.step_count)
    return case


def drop_checks(case, count):
    """Single words without a first flag, each of which must set FAULT.pose framing on its own."""
    prog = case.prog
    for index in range(count):
        send_poses(case, case.random_poses(1), first=False, last=index % 2 == 1)
        prog.wait_poses()
        case.idle(40)
        fault_is(case, 0x02)


def pose_drop_case():
    case = Case("pose_drop", "Consecutive dropped pose words, and drops after a step discarded at its 16th pose", seed=131)
    prog = case.prog
    case.start(100000)
    prog.stalls(pose=0, caps=0, res=0)
    case.load_trees([root_tree((0, 0, 0), 10)] * 8)
    case.enable()
    case.frame([((0, 0, -200), (0, 0, 200), 20)], settle=150)

    prog.label("drops in a row")
    drop_checks(case, 4)
    case.step(case.random_poses(2))
    prog.wait_results()
    prog.read(FAULT, 0)

    prog.label("after discard")
    poses = case.random_poses(16)
    case.step(poses, discarded=True, send=False)
    send_poses(case, poses, last=False)
    prog.wait_results()
    fault_is(case, 0x22)
    drop_checks(case, 3)
    case.step(case.random_poses(1))
    prog.wait_results()
    prog.read(FAULT, 0)
    prog.read(STEP_COUNT, case.step_count)
    return case


def main():
    cases = [workload_case, lambda: random_case("random", 21, steps=16),
             lambda: random_case("random_long", 22, steps=8, poses=12, capsules=16, depth=3), frames_case, margins_case, flow_case, geometry_case, apb_case, resets_case, crossing_case, tap_case, trst_case,
             stall_case, pose_drop_case]
    cases += [reset_cut_case, bist_cut_case]
    for make in cases:
        print(make().save())


if __name__ == "__main__":
    main()
