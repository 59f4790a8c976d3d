# Testbench case generator

import argparse
import math
import os
import random
import sys
import time

from . import fp32, rounding, scenes, traverse
from .scenes import Primitive, grid_node, make_ray, float_bits

MAX_BEATS = 32768
MAX_RAYS = 4096
MAX_RECORDS = 65536
GENERATOR = "python3 -m model.rtu_model.cases --out tests/cases"

# Hand-built scenes use a grid of 1/16 units from the origin (exponent 123).
STEP = 16


def grid(value):
    """Quantized coordinate of a grid-aligned world value."""
    q = round(value * STEP)
    if not 0 <= q <= 255 or q != value * STEP:
        raise ValueError("%r is not on the grid" % value)
    return q


def slab(x0, x1, y=(0.0, 1.0), z=(0.0, 1.0)):
    """Child box (qlo, qhi) from world ranges on the shared grid."""
    return ((grid(x0), grid(y[0]), grid(z[0])), (grid(x1), grid(y[1]), grid(z[1])))


def add_leaf(node, box, leaf):
    node.add_leaf(box[0], box[1], leaf)


def add_node(node, box, child=None):
    """Add an internal child; a new node keeps the parent's grid origin."""
    if child is None:
        child = grid_node(scenes.bits_float(node.p[2]))
    return node.add_node(box[0], box[1], child)


def banded_ray(rng, band, tmin=0.0):
    """Ray along +x through band k of the hand-built scenes (y in [0, 1], z in [2k, 2k + 1])."""
    origin = (0.0, rng.uniform(0.3, 0.7), 2 * band + rng.uniform(0.3, 0.7))
    direction = (1.0, rng.uniform(-1, 1) / 512, rng.uniform(-1, 1) / 512)
    return make_ray(origin, direction, tmin)


class Case:
    def __init__(self, name, memory, rays, note):
        self.name = name
        self.memory = memory
        self.rays = rays
        self.note = note
        self.results = None

    def run(self):
        if self.results is None:
            self.results = traverse.run(self.memory, self.rays)
        return self.results


def random_primitives(rng, count, span, size, first_leaf=1):
    primitives = []
    for index in range(count):
        centre = [rng.uniform(0, span) for _ in range(3)]
        half = [rng.uniform(0.2, 1.0) * size for _ in range(3)]
        primitives.append(Primitive(tuple(centre[axis] - half[axis] for axis in range(3)),
                                    tuple(centre[axis] + half[axis] for axis in range(3)),
                                    first_leaf + index))
    return primitives


def random_direction(rng):
    vector = [rng.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(value * value for value in vector)) or 1.0
    return [value / norm for value in vector]


def aimed_direction(rng, origin, span):
    """Unit direction from origin toward a random point of the scene cube."""
    target = [rng.uniform(0, span) for _ in range(3)]
    vector = [target[axis] - origin[axis] for axis in range(3)]
    norm = math.sqrt(sum(value * value for value in vector)) or 1.0
    return [value / norm for value in vector]


# Sustained workload

def workload_case():
    rng = random.Random(1001)
    span = 64.0
    primitives = random_primitives(rng, 4096, span, 0.8)
    root = scenes.quantize(scenes.build_groups(primitives, scenes.split_four))
    memory = scenes.build_memory(root, 0x40, 0xFFFFF000)

    # keep rays that stay within the stack
    rays = []
    results = []
    while len(rays) < 1600:
        origin = [rng.uniform(0, span) for _ in range(3)]
        ray = make_ray(origin, random_direction(rng), 0.0, 24.0)
        result = traverse.traverse(memory, ray, len(rays) % traverse.POOL_ENTRIES)
        if not any(result.overflows):
            rays.append(ray)
            results.append(result)
    case = Case("workload", memory, rays, "sustained workload, four-child nodes")
    case.results = results
    return case


def check_workload(case):
    counts = set()
    pending = [case.memory.root]
    seen = set()
    while pending:
        offset = pending.pop()
        if offset in seen:
            continue
        seen.add(offset)
        header, children = case.memory.node(offset)
        counts.add(header.count)
        pending.extend(child.ref for child in children if not child.leaf)
    assert counts == {4}, "workload nodes must have four children"
    assert not any(any(result.overflows) for result in case.results)
    tests = sum(result.box_tests for result in case.results)
    records = sum(len(result.records) for result in case.results)
    assert records * 8 < tests / 2, "leaf record rate too high for the workload"


# Rays of equal length

EQUAL_RAYS = 900
EQUAL_CORNER = -16.0
EQUAL_EXPONENT = 124
EQUAL_LEAF_STEPS = 5


def equal_case():
    """Two-level tree whose four inner boxes span the whole root, so every ray does the same work."""
    rng = random.Random(9009)
    corner = (float_bits(EQUAL_CORNER),) * 3
    exponent = (EQUAL_EXPONENT,) * 3
    leaves = iter(range(0x000800, 0x000900))

    # four inner nodes over the full root grid, each with four small leaves
    root = scenes.NodeSpec(corner, exponent)
    for _ in range(4):
        inner = root.add_node((0, 0, 0), (255, 255, 255), scenes.NodeSpec(corner, exponent))
        for _ in range(4):
            qlo = tuple(rng.randrange(256 - EQUAL_LEAF_STEPS) for _ in range(3))
            qhi = tuple(q + EQUAL_LEAF_STEPS for q in qlo)
            inner.add_leaf(qlo, qhi, next(leaves))
    memory = scenes.build_memory(root, 0x40, 0x00080000)

    # origins inside every inner box, so that every ray enters all four
    rays = []
    for _ in range(EQUAL_RAYS):
        origin = [rng.uniform(-12, 12) for _ in range(3)]
        rays.append(make_ray(origin, random_direction(rng), 0.0, 1e30))
    return Case("equal", memory, rays, "rays of equal length, five nodes and 20 box tests each")


def check_equal(case):
    assert len(case.rays) == EQUAL_RAYS
    for index, result in enumerate(case.results):
        assert result.nodes == 5 and result.box_tests == 20, \
            "ray %d fetches %d nodes and makes %d box tests" % (index, result.nodes, result.box_tests)
        assert not any(result.overflows)
    leaf_records = sum(len(result.records) - 1 for result in case.results)
    assert leaf_records * 8 < EQUAL_RAYS, "too many leaf records for rays of equal length"


# Random hierarchy

def random_partition(rng):
    def partition(primitives):
        parts = min(len(primitives), rng.choice([1, 2, 2, 3, 3, 4, 4, 4]))
        return scenes.split(primitives, parts)
    return partition


def random_case():
    rng = random.Random(2002)
    span = 24.0
    primitives = random_primitives(rng, 320, span, 1.2)
    for primitive in primitives:
        primitive.leaf = rng.randrange(0x7FFFFF)
    primitives[0].leaf = 0x7FFFFE
    primitives[1].leaf = 0

    leaf_numbers = iter(range(0x100000, 0x200000))

    def make_leaf(group):
        if len(group) <= 6 and rng.randrange(4) == 0:
            return next(leaf_numbers)
        return None

    partition = random_partition(rng)
    group = scenes.build_groups(primitives, partition, make_leaf)
    root = scenes.quantize(group, filler=lambda: rng.getrandbits(128))

    # place nodes in random order with gaps
    def order(nodes):
        shuffled = list(nodes)
        rng.shuffle(shuffled)
        return shuffled

    memory = scenes.build_memory(root, 0x15, 0x80001230, order=order,
                                 gap=lambda: rng.choice([0, 0, 0, 1, 3]))

    rays = []
    for _ in range(720):
        origin = [rng.uniform(-4, span + 4) for _ in range(3)]
        kind = rng.randrange(10)
        tmin = rng.choice([0.0, 0.0, -0.0, rng.uniform(0, 4)])
        tmax = rng.choice([math.inf, rng.uniform(2, 16), rng.uniform(2, 16)])
        if kind == 0:
            direction = [0.0, 0.0, 0.0]
            direction[rng.randrange(3)] = rng.choice([-1.0, 1.0])
        elif kind == 1:
            direction = random_direction(rng)
        else:
            direction = aimed_direction(rng, origin, span)
        rays.append(make_ray(origin, direction, tmin, tmax))
    return Case("random", memory, rays, "random hierarchy and rays")


def check_random(case):
    misses = sum(1 for result in case.results if len(result.records) == 1)
    assert len(case.rays) >= 700 and misses > 0


# Overflow and restart

def r1_tree(leaves):
    """Band 0: every box on the path ends at x = 5."""
    top = grid_node(0.0)
    for i in range(4):
        middle = add_node(top, slab(i * 0.25, 5))
        for j in range(4):
            bottom = add_node(middle, slab(i * 0.25 + j / 16, 5))
            for k in range(3):
                add_leaf(bottom, slab(2 + i * 0.5 + j / 8 + k / 16, 5), next(leaves))
    return top


def no_leaf_tree():
    """Band 1: deep enough to overflow, with leaves the ray never reaches."""
    bottom = grid_node(2.0)
    add_leaf(bottom, slab(3, 8, y=(2.0, 3.0)), 0x0055AA)
    third = grid_node(2.0)
    for _ in range(4):
        add_node(third, slab(3, 8), bottom)
    second = grid_node(2.0)
    for _ in range(4):
        add_node(second, slab(2, 8), third)
    top = grid_node(2.0)
    for index in range(4):
        add_node(top, slab(1 + index / 16, 8), second)
    return top


def sticky_tree(leaves):
    """Band 2: an entry at 0.5 is dropped and the restart begins at 3."""
    top = grid_node(4.0)
    near = add_node(top, slab(0, 3))
    far = add_node(top, slab(1, 2))
    add_leaf(far, slab(1, 2), next(leaves))
    add_leaf(far, slab(1.5, 2), next(leaves))

    first = add_node(near, slab(0, 1))
    second = add_node(near, slab(0.25, 3))
    for start in (0.5, 0.75):
        other = add_node(near, slab(start, 2.5))
        add_leaf(other, slab(start, 2.5), next(leaves))
    for j in range(4):
        inner = add_node(first, slab(j / 16, 1))
        for k in range(4):
            add_leaf(inner, slab(j / 16 + k / 16, 1), next(leaves))
    add_leaf(second, slab(0.5, 1.5), next(leaves))
    add_leaf(second, slab(0.75, 1.5), next(leaves))
    add_leaf(second, slab(2.5, 3), next(leaves))
    return top


def restart_tree(leaves):
    """Band 3: far siblings are dropped and a restart at 6 covers them."""
    top = grid_node(6.0)
    near = add_node(top, slab(0, 2))
    for start, end in ((5, 6), (6, 7), (7, 15)):
        far = add_node(top, slab(start, end))
        add_leaf(far, slab(start, (start + end) / 2), next(leaves))
        add_leaf(far, slab((start + end) / 2, end), next(leaves))
    for i in range(4):
        inner = add_node(near, slab(i / 4, 2))
        for k in range(4):
            add_leaf(inner, slab(i / 4 + k / 16, 1 + i / 4 if k < 3 else 2), next(leaves))
    return top


# Sticky-flag keys. A ray along +x at y in [2, 4] of band 2 misses the sticky
# tree's own children and enters one of two key trees. There it drops the key
# leaf (entry 5, below the restart at 8) after the pads that its z third hits
# (entry 10, past the restart), so the key sits at either stack parity and the
# ray's sticky flag rests on the key's distance alone. Key distances are 2.0 or
# more, where bit 29 of the pattern is clear. The entries left above the key
# lead to one shared node whose only child the ray misses, so the ray emits a
# single leaf record.

KEY_RAYS = 480
KEY_BIT = 1 << 29
Z_THIRDS = ((0.0, 0.3125), (0.3125, 0.6875), (0.6875, 1.0))


def key_tree(y, paired, leaves, empty):
    """Key tree; paired trees drop the key together with its neighbour."""
    def box(start, end, z=(0.0, 1.0)):
        return slab(start, end, y=y, z=z)

    # key below the restart, pads past it
    top = grid_node(4.0)
    upper = add_node(top, box(4, 12))
    add_leaf(top, box(5, 14), next(leaves))
    add_leaf(top, box(10, 14, z=(0.3125, 1.0)), next(leaves))
    add_leaf(top, box(10, 14, z=(0.6875, 1.0) if paired else (0.3125, 0.6875)), next(leaves))

    # fill the stack above the key
    middle = add_node(upper, box(4, 9))
    add_node(upper, box(4.5, 9), empty)
    add_node(upper, box(4.75, 9), empty)
    add_node(upper, box(10, 12, z=(0.0, 0.3125) if paired else (0.0, 1.0)), empty)
    lower = add_node(middle, box(4, 8))
    for start in (4.25, 4.5, 4.75):
        add_node(middle, box(start, 8), empty)

    # leaf that sets the restart distance
    if paired:
        last = add_node(lower, box(4, 8))
        add_leaf(last, box(4, 8), next(leaves))
        add_node(lower, box(4.5, 8), empty)
        add_node(lower, box(4.75, 8), empty)
    else:
        add_leaf(lower, box(4, 8, z=(0.0, 0.6875)), next(leaves))
        last = add_node(lower, box(4, 8, z=(0.6875, 1.0)))
        add_leaf(last, box(4, 8), next(leaves))
        add_node(lower, box(4.5, 8), empty)
        add_node(lower, box(4.75, 8, z=(0.6875, 1.0)), empty)
    return top


def key_pads(paired, third):
    """Pads that a ray in a z third drops before the key."""
    return (0, 1, 2)[third] if paired else (0, 2, 1)[third]


def key_ray(rng, y, third):
    """Ray whose key entry distance lies in [2**k, 2**(k+1)) for a random k from 1 to 16."""
    exponent = rng.randrange(1, 17)
    key = rng.uniform(2.0 ** exponent, 2.0 ** (exponent + 1))
    travel = key + 16
    slope = 0.03 / travel
    low, high = Z_THIRDS[third]
    origin = (5 - key, rng.uniform(y[0] + 0.1, y[1] - 0.1), 4 + rng.uniform(low + 0.06, high - 0.06))
    direction = (1.0, rng.uniform(-slope, slope), rng.uniform(-slope, slope))
    tmin = rng.choice([0.0, -0.0, rng.uniform(0, min(0.5, (key - 2) / 2))])
    tmax = rng.choice([math.inf, key + rng.uniform(6, 40)])
    return make_ray(origin, direction, tmin, tmax)


# A ray that overflows before its first leaf ends with its last exit equal to
# its walk tmin. These rays carry a tmin with the low fraction bits set, so that
# the strict compare of the restart test sees every one of them.

EQUAL_EXIT_RAYS = 40
EQUAL_EXIT_TMIN = 0x3E80007F


# Double drops. A chain node whose nearest hit is the next chain node pushes
# its other hits as one pair, so once the stack is full every chain level drops
# two entries at once. The first level pushes three or two, which puts the
# first double drop at an even or an odd bottom pointer, and the chain then
# steps the pointer by two. Every dropped entry starts past the exit of the
# walk's only leaf, so the restart keeps the sticky flag clear, and the final
# record's bit 0 rests on both entries of every pair being read.

DOUBLE_DROP_RAYS = 40
DOUBLE_DROP_BANDS = (4, 5)


def double_drop_tree(band, first_pushes, empty):
    top = grid_node(2.0 * band)
    chain = top
    for level in range(10 - first_pushes):
        pushes = first_pushes if level == 0 else 2
        for index in range(pushes):
            add_node(chain, slab(0.25 + level / 8 + index / 16, 3), empty)
        chain = add_node(chain, slab(0, 0.0625))

    add_leaf(chain, slab(0, 0.125), 0x005000 + band)
    return top


def overflow_scene(keys=True):
    """Overflow scene; without keys it is the scene of the first rays alone."""
    leaves = iter(range(0x001000, 0x002000))
    root = grid_node()
    trees = (r1_tree(leaves), no_leaf_tree(), sticky_tree(leaves), restart_tree(leaves))
    if keys:
        key_leaves = iter(range(0x003000, 0x004000))
        empty = grid_node(4.0)
        add_leaf(empty, slab(0, 1, y=(0.0, 0.5)), next(key_leaves))
        for y, paired in (((2.0, 3.0), False), ((3.0, 4.0), True)):
            add_node(trees[2], slab(3, 15, y=y), key_tree(y, paired, key_leaves, empty))
    for band, (tree, end) in enumerate(zip(trees, (5, 8, 3, 15))):
        height = 4.0 if keys and band == 2 else 1.0
        add_node(root, slab(0, end, y=(0.0, height), z=(2 * band, 2 * band + 1)), tree)

    # add the double-drop chains beside the four bands
    top = grid_node()
    add_node(top, slab(0, 15, y=(0.0, 4.0), z=(0.0, 8.0)), root)
    empty = grid_node()
    add_leaf(empty, slab(0, 1, y=(2.0, 3.0)), 0x005000)
    for band, first_pushes in zip(DOUBLE_DROP_BANDS, (3, 2)):
        chain = double_drop_tree(band, first_pushes, empty)
        add_node(top, slab(0, 3, z=(2 * band, 2 * band + 1)), chain)
    return scenes.build_memory(top, 0x100, 0x00010000)


def overflow_case():
    rng = random.Random(3003)
    memory = overflow_scene()

    rays = []
    kinds = []
    for round_index in range(36):
        pattern = ["restart", "restart", "no_leaf", "sticky", "restart", "no_leaf"]
        if round_index % 9 == 0:
            pattern.insert(2, "r1")
        if round_index % 12 == 5:
            pattern.insert(4, "r1_at_face")
        for kind in pattern:
            band = {"r1": 0, "r1_at_face": 0, "no_leaf": 1, "sticky": 2, "restart": 3}[kind]
            tmin = 5.0 if kind == "r1_at_face" else 0.0
            rays.append(banded_ray(rng, band, tmin=tmin))
            kinds.append(kind)

    # append the key rays, the six kinds interleaved
    key_rng = random.Random(3004)
    parities = []
    for index in range(KEY_RAYS):
        paired = index % 2 == 1
        third = (index // 2) % 3
        rays.append(key_ray(key_rng, (3.0, 4.0) if paired else (2.0, 3.0), third))
        kinds.append("key")
        parities.append(key_pads(paired, third) % 2)

    # append rays that end on a last exit equal to their tmin
    equal_rng = random.Random(3005)
    for _ in range(EQUAL_EXIT_RAYS):
        rays.append(banded_ray(equal_rng, 1, tmin=EQUAL_EXIT_TMIN))
        kinds.append("equal_exit")

    # append the double-drop rays, two of each chain in turn
    double_rng = random.Random(3006)
    for index in range(DOUBLE_DROP_RAYS):
        rays.append(banded_ray(double_rng, DOUBLE_DROP_BANDS[(index // 2) % 2]))
        kinds.append("double_drop")

    case = Case("overflow", memory, rays, "stack overflow, restart and the sticky flag")
    case.kinds = kinds
    case.key_parities = parities
    return case


def leaf_of(record):
    return (record >> 32) & traverse.LEAF_MASK


def check_overflow(case):
    for kind, result in zip(case.kinds, case.results):
        final = result.records[-1]
        leaves = [leaf_of(record) for record in result.records[:-1]]
        flag = final & 1
        assert len(set(result.records)) == len(result.records), kind
        if kind == "r1":
            assert result.overflows == [True, True] and flag == 1, kind
        elif kind == "r1_at_face":
            assert result.overflows == [True] and flag == 1, kind
            assert len(set(leaves)) == len(leaves), kind
        elif kind in ("no_leaf", "equal_exit"):
            assert result.overflows == [True] and flag == 1 and not leaves, kind
        elif kind == "sticky":
            assert result.overflows == [True, False] and result.sticky and flag == 1, kind
        elif kind == "restart":
            assert result.overflows == [True, False] and not result.sticky and flag == 0, kind
        elif kind == "double_drop":
            assert result.overflows == [True, False] and not result.sticky and flag == 0, kind
            assert len(leaves) == 1 and len(result.drops) >= 8, kind

    # the keys leave the first rays' records as they were
    first_key = case.kinds.index("key")
    alone = overflow_scene(keys=False)
    for index in range(first_key):
        before = traverse.traverse(alone, case.rays[index], index % traverse.POOL_ENTRIES)
        assert before.records == case.results[index].records, "ray %d changed" % index

    # each key ray's final record must rest on its key's distance
    for offset, parity in enumerate(case.key_parities):
        index = first_key + offset
        result = case.results[index]
        assert result.overflows == [True, False] and result.records[-1] & 1, "ray %d" % index
        restart = result.walk_tmins[1]
        below = [(number, distance) for number, (walk, distance) in enumerate(result.drops)
                 if walk == 0 and fp32.fp_less(distance, restart)]
        assert len(below) == 1, "ray %d drops %d entries below its restart" % (index, len(below))
        number, distance = below[0]

        # bit 29 is clear from 2.0 up to 2**65
        assert distance >> 29 == 0b010, "ray %d key distance %08x" % (index, distance)
        assert number % 2 == parity, "ray %d key at drop %d" % (index, number)
        fault = traverse.DropFault(parity, KEY_BIT)
        faulted = traverse.traverse(case.memory, case.rays[index], index % traverse.POOL_ENTRIES,
                                    drop_fault=fault)
        assert faulted.records[:-1] == result.records[:-1], "ray %d" % index
        assert faulted.records[-1] != result.records[-1], \
            "ray %d: bit 29 of its key distance leaves the final record" % index


# Final record marker

def final_case():
    rng = random.Random(4004)
    root = grid_node()
    add_leaf(root, slab(0, 2, y=(0.0, 1.0), z=(0.0, 1.0)), 0x7FFFFE)
    add_leaf(root, slab(3, 4), 0x000000)
    inner = add_node(root, slab(5, 7))
    add_leaf(inner, slab(5, 6), 0x7FFFFD)
    add_leaf(inner, slab(6, 7), 0x400000)
    add_leaf(root, slab(8, 9), 0x000001)
    memory = scenes.build_memory(root, 0x7, 0x7FFFFFF0)

    rays = []
    for index in range(96):
        kind = index % 6
        origin = (rng.choice([0.5, 1.0, 1.5]), rng.uniform(0.2, 0.8), rng.uniform(0.2, 0.8))
        if kind == 0:
            rays.append(make_ray(origin, (1.0, 0.0, 0.0), 0x00000000))
        elif kind == 1:
            rays.append(make_ray(origin, (1.0, 0.001, -0.001), 0x80000000, 3.5))
        elif kind == 2:
            rays.append(make_ray(origin, (-1.0, 0.0, 0.0), 0x00000000))
        elif kind == 3:
            rays.append(make_ray((origin[0], 5.0, 5.0), (1.0, 0.0, 0.0), 0x00000000))
        elif kind == 4:
            rays.append(make_ray((origin[0] + 4.0, origin[1], origin[2]), (1.0, 0.0, 0.0), 0.0))
        else:
            rays.append(make_ray(origin, (0.0, 1.0, 0.0), 0x00000000, 0.25))
    return Case("final", memory, rays, "reserved leaf reference and the final record")


def check_final(case):
    marker = 0x7FFFFE
    found = False
    for ray_id, result in enumerate(case.results):
        for record in result.records[:-1]:
            assert leaf_of(record) != traverse.FINAL_LEAF
            if leaf_of(record) == marker and record & 0xFFFFFFFF == 0:
                found = True
        assert leaf_of(result.records[-1]) == traverse.FINAL_LEAF
    assert found, "no record of leaf 0x7FFFFE at +0.0"


# Special values

ROUNDING_ROUNDS = 48

SPECIAL_VALUES = [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7F800000, 0xFF800000,
                  0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
                  0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000]


def fpspecial_case():
    rng = random.Random(5005)
    span = 16.0
    primitives = random_primitives(rng, 48, span, 1.5)
    root = scenes.quantize(scenes.build_groups(primitives, scenes.split_four))

    # give some bottom nodes special origins and exponents
    nodes = []
    pending = [root]
    while pending:
        node = pending.pop()
        nodes.append(node)
        pending.extend(child.target for child in node.children if not child.leaf)
    for node in nodes[1:]:
        if any(not child.leaf for child in node.children) or rng.randrange(3):
            continue
        p = list(node.p)
        e = list(node.e)
        axis = rng.randrange(3)
        choice = rng.randrange(4)
        if choice == 0:
            p[axis] = rng.choice(SPECIAL_VALUES)
        elif choice == 1:
            e[axis] = rng.choice([0, 255])
        elif choice == 2:
            e[axis] = rng.choice([0, 1, 254, 255])
            p[axis] = rng.choice(SPECIAL_VALUES)
        else:
            p[axis] = (p[axis] & 0x807FFFFF) | (rng.choice([1, 253, 254]) << 23)
        node.p = tuple(p)
        node.e = tuple(e)
    top, corner = rounding.extend(root)
    infinite_node(top)
    memory = scenes.build_memory(top, 0x3, 0xFFFFFFF8)

    rays = []
    for _ in range(400):
        origin = [float_bits(rng.uniform(-2, span + 2)) for _ in range(3)]
        target = rng.choice(primitives)
        aim = [(target.lower[axis] + target.upper[axis]) / 2 - scenes.bits_float(origin[axis])
               for axis in range(3)]
        norm = math.sqrt(sum(value * value for value in aim)) or 1.0
        aim = [value / norm for value in aim]
        direction = [scenes.inverse(value) for value in aim]
        tmin = float_bits(rng.choice([0.0, -0.0, rng.uniform(0, 3)]))
        tmax = float_bits(rng.choice([math.inf, rng.uniform(5, 40)]))

        # substitute special fields
        for target in rng.choice([[], [0], [1], [1], [1], [2], [3], [4], [0, 1], [1, 1, 2]]):
            axis = rng.randrange(3)
            if target == 0:
                origin[axis] = rng.choice(SPECIAL_VALUES + [0x7F000000, 0xFF000000])
            elif target == 1:
                direction[axis] = rng.choice(SPECIAL_VALUES + [
                    0x80000000, 0x80000000, 0x7F000000, 0xFF000000, 0x00000010, 0x80000010])
            elif target == 2:
                tmin = rng.choice(SPECIAL_VALUES)
            elif target == 3:
                tmax = rng.choice(SPECIAL_VALUES)
            else:
                tmin, tmax = float_bits(rng.uniform(5, 10)), float_bits(rng.uniform(0, 5))
        rays.append(traverse.Ray(tuple(origin), tuple(direction), tmin, tmax))

    # append rays that turn on the rounding of one plane
    probes = rounding.probes(corner, ROUNDING_ROUNDS, 5006)
    case = Case("fpspecial", memory, rays + [probe.ray for probe in probes] + infinite_rays(),
                "special FP32 values, and planes whose rounding decides the records")
    case.special_rays = len(rays)
    case.probes = probes
    case.infinite_leaves = [leaf for _, _, leaf in INFINITE_LEAVES]
    return case


# Node with an infinite x origin

INFINITE_BOX = ((250, 140, 10), (255, 160, 38))
INFINITE_LEAVES = [((8, 0, 0), (40, 10, 26), 0x600001), ((16, 10, 0), (60, 20, 26), 0x600002)]


def infinite_node(top):
    """Put a node with p_x = +inf first under the top, beside the scene and the corner.

    A ray from x = +inf with NaN y and z origins and a finite x direction hits
    every box of the top at one infinity, so the new node must come first or
    the stack drops it. Its own x planes are then NaN, because +inf - +inf is
    NaN, and its leaves are hit at tmin.
    """
    step = 2.0 ** (top.e[0] - 127)
    p = (fp32.POSITIVE_INFINITY,
         float_bits(scenes.bits_float(top.p[1]) + INFINITE_BOX[0][1] * step),
         float_bits(scenes.bits_float(top.p[2]) + INFINITE_BOX[0][2] * step))
    node = scenes.NodeSpec(p, top.e)
    for qlo, qhi, leaf in INFINITE_LEAVES:
        node.add_leaf(qlo, qhi, leaf)
    top.add_node(INFINITE_BOX[0], INFINITE_BOX[1], node)
    top.children.insert(0, top.children.pop())
    return node


def infinite_rays():
    rays = []
    for direction_x, tmin in ((0xBF800000, 0x00000000), (0xC0400000, 0x00000000),
                              (0x3F800000, 0xFF800000), (0x40400000, 0xFF800000)):
        rays.append(traverse.Ray((0x7F800000, 0x7FC00000, 0x7FC00000),
                                 (direction_x, 0x3F800000, 0x3F800000), tmin, 0x7F800000))
    return rays


def check_fpspecial(case):
    special = case.special_rays
    nan_interval = [result for ray, result in zip(case.rays[:special], case.results)
                    if fp32.is_nan(ray.tmin) or fp32.is_nan(ray.tmax)]
    assert nan_interval and all(len(result.records) == 1 for result in nan_interval)

    # the scene's own root, under the added one, gives the same records
    _, children = case.memory.node(case.memory.root)
    scene_ref = next(child.ref for child in children if child.qhi == (128, 128, 128))
    scene = traverse.NodeMemory(case.memory.beats, case.memory.node_base, scene_ref)
    for index in range(special):
        alone = traverse.traverse(scene, case.rays[index], index % traverse.POOL_ENTRIES)
        assert alone.records == case.results[index].records, "ray %d changed" % index

    rounding.check(case.memory, case.probes, case.results[special:], special)

    # rays from x = +inf reach the leaves of the infinite node
    for result in case.results[special + len(case.probes):]:
        assert any(leaf_of(record) in case.infinite_leaves
                   for record in result.records)


# Heavy leaf traffic

def drain_case():
    rng = random.Random(6006)
    primitives = []
    leaf = 0x010000
    for x in range(8):
        for y in range(8):
            for z in range(8):
                lower = (x + rng.uniform(0, 0.1), y + rng.uniform(0, 0.1), z + rng.uniform(0, 0.1))
                upper = (x + 1 - rng.uniform(0, 0.1), y + 1 - rng.uniform(0, 0.1),
                         z + 1 - rng.uniform(0, 0.1))
                primitives.append(Primitive(lower, upper, leaf))
                leaf += 1
    root = scenes.quantize(scenes.build_groups(primitives, scenes.split_four))
    memory = scenes.build_memory(root, 0x20, 0x0000FFF0)

    rays = []
    results = []
    while len(rays) < 640:
        origin = [rng.uniform(1, 7) for _ in range(3)]
        ray = make_ray(origin, random_direction(rng), 0.0, rng.uniform(4, 8))
        result = traverse.traverse(memory, ray, len(rays) % traverse.POOL_ENTRIES)
        if len(result.records) >= 4:
            rays.append(ray)
            results.append(result)
    case = Case("drain", memory, rays, "heavy leaf traffic")
    case.results = results
    return case


def check_drain(case):
    records = sum(len(result.records) for result in case.results)
    assert len(case.rays) >= 600 and records >= 3000


# Root misses

def burst_case():
    rng = random.Random(7007)
    root = grid_node()
    add_leaf(root, slab(4, 6), 0x000321)
    inner = add_node(root, slab(5, 8, y=(0.0, 0.5)))
    add_leaf(inner, slab(5, 8, y=(0.0, 0.5)), 0x000322)
    add_leaf(root, slab(6, 8, z=(0.5, 1.0)), 0x000323)
    add_leaf(root, slab(7, 9), 0x000324)
    memory = scenes.build_memory(root, 0x9, 0x12345678)

    rays = []
    for index in range(320):
        origin = (rng.uniform(0, 3), rng.uniform(0.1, 0.9), rng.uniform(0.1, 0.9))
        kind = index % 5
        if kind == 0:
            rays.append(make_ray(origin, (-1.0, 0.0, 0.0)))
        elif kind == 1:
            rays.append(make_ray(origin, (1.0, 0.0, 0.0), 0.0, rng.uniform(0.1, 0.9)))
        elif kind == 2:
            rays.append(make_ray(origin, (1.0, 0.0, 0.0), rng.uniform(10, 20)))
        elif kind == 3:
            rays.append(make_ray((origin[0], 2.0 + origin[1], origin[2]), (1.0, 0.01, 0.0)))
        else:
            rays.append(make_ray((origin[0] + 4.0, origin[1], 1.5), (0.02, -0.01, 1.0)))
    return Case("burst", memory, rays, "rays that miss every child of the root")


def check_burst(case):
    for result in case.results:
        assert result.nodes == 1 and len(result.records) == 1


# NaN ray ends

NAN_PATTERNS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF]


def nan_tmax_case():
    rng = random.Random(8008)
    root = grid_node()
    add_leaf(root, slab(1, 2), 0x000401)
    inner = add_node(root, slab(3, 5))
    add_leaf(inner, slab(3, 4), 0x000402)
    add_leaf(inner, slab(4, 5), 0x000403)
    add_leaf(root, slab(6, 8), 0x000404)
    memory = scenes.build_memory(root, 0x11, 0x00200000)

    # every lane must see rays whose boxes all lie ahead with a NaN tmax
    rays = []
    for index in range(256):
        origin = (rng.uniform(0.0, 0.5), rng.uniform(0.2, 0.8), rng.uniform(0.2, 0.8))
        direction = (1.0, rng.uniform(-1, 1) / 512, rng.uniform(-1, 1) / 512)
        if index % 4 == 3:
            rays.append(make_ray(origin, direction))
        else:
            rays.append(make_ray(origin, direction, 0.0, NAN_PATTERNS[index % len(NAN_PATTERNS)]))
    return Case("nan_tmax", memory, rays, "rays with a NaN tmax in front of boxes they would hit")


def check_nan_tmax(case):
    for ray, result in zip(case.rays, case.results):
        if fp32.is_nan(ray.tmax):
            assert len(result.records) == 1 and result.box_tests > 0
        else:
            assert len(result.records) == 5


CASES = [
    ("workload", workload_case, check_workload),
    ("equal", equal_case, check_equal),
    ("random", random_case, check_random),
    ("overflow", overflow_case, check_overflow),
    ("final", final_case, check_final),
    ("fpspecial", fpspecial_case, check_fpspecial),
    ("drain", drain_case, check_drain),
    ("burst", burst_case, check_burst),
    ("nan_tmax", nan_tmax_case, check_nan_tmax),
]


# File writer

def case_files(case):
    """Return the case files as a dict of name to text."""
    memory = case.memory
    records = []
    index_lines = []
    for result in case.results:
        if len(result.records) >= 1 << 16 or result.box_tests >= 1 << 16:
            raise traverse.SceneError("ray exceeds the index fields")
        index_lines.append("%016x" % ((len(records) << 32) | (len(result.records) << 16)
                                      | result.box_tests))
        records.extend(result.records)
    tests = sum(result.box_tests for result in case.results)

    if len(memory.beats) > MAX_BEATS or len(case.rays) > MAX_RAYS or len(records) > MAX_RECORDS:
        raise traverse.SceneError("case %s exceeds the case limits" % case.name)

    params = [memory.root, memory.node_base, len(case.rays), len(records), len(memory.beats), tests]
    return {
        "nodes.hex": "".join("%032x\n" % beat for beat in memory.beats),
        "rays.hex": "".join("%064x\n" % ray.word() for ray in case.rays),
        "expect.hex": "".join("%016x\n" % value for value in records),
        "index.hex": "".join(line + "\n" for line in index_lines),
        "params.hex": "".join("%08x\n" % value for value in params),
        "README": "Generated by `%s` (%s); do not edit.\n" % (GENERATOR, case.note),
    }


def summary(case):
    rays = len(case.rays)
    records = sum(len(result.records) for result in case.results)
    tests = sum(result.box_tests for result in case.results)
    return {
        "rays": rays,
        "records": records,
        "beats": len(case.memory.beats),
        "tests": tests,
        "tests_per_ray": tests / rays,
        "records_per_ray": records / rays,
    }


def generate(names=None):
    """Build, run and check the cases; yields (case, files)."""
    for name, build, check in CASES:
        if names and name not in names:
            continue
        case = build()
        case.run()
        check(case)
        yield case, case_files(case)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", help="generate only this case")
    options = parser.parse_args(arguments)

    started = time.time()
    for case, files in generate(options.case):
        folder = os.path.join(options.out, case.name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        counts = summary(case)
        print("case %-9s %5d rays %6d records %5d beats %7d box tests "
              "%6.1f tests/ray %5.2f records/ray" % (
                  case.name, counts["rays"], counts["records"], counts["beats"],
                  counts["tests"], counts["tests_per_ray"], counts["records_per_ray"]),
              flush=True)
    print("cases written to %s in %.1f s" % (options.out, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
