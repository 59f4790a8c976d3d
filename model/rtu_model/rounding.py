# Rounding-sensitive rays

import random
from dataclasses import dataclass
from fractions import Fraction

from . import fp32, traverse
from .fp32 import FALSE_CARRY, FLIP, NO_CARRY, PlaneFault
from .scenes import NodeSpec, bits_float, float_bits

ENTRY = False
EXIT = True
ATTEMPTS = 200

# Regions of the test corner in world units from its origin, (lower, upper)
CORNER_ORIGIN = (40, 40, 0)
GROUP_REGIONS = (
    ((1, 1, 1), (8, 9, 9)),
    ((10, 1, 1), (18, 8, 9)),
    ((1, 10, 1), (9, 18, 8)),
)
FLIP_REGION = ((10, 10, 1), (18, 18, 9))

# Slabs that are thin across their own axis. Window slabs (step 2**-26) put a
# plane inside the last ulp below a power of two, exact slabs (step 2**-16)
# put it on the power of two itself.
WINDOW_PLANE = 3
EXACT_PLANE = 6
WINDOW_EXPONENT = 101
EXACT_EXPONENT = 111
FINE_EXPONENT = 123
COARSE_EXPONENT = 124

# Leaves of a slab node: span across the slab, quadrant on the other two axes.
# A zero q gives a plane that is c alone.
SLAB_SPANS = ((0, 200), (30, 255), (5, 90), (100, 250))
QUADRANTS = ((8, 60), (68, 120))

FLIP_LEAVES = (
    ((8, 8, 8), (60, 60, 60)),
    ((68, 8, 20), (120, 56, 110)),
    ((10, 70, 12), (70, 120, 64)),
    ((72, 66, 70), (124, 122, 124)),
)

WINDOW = "window"
EXACT = "exact"
AXIS_NAMES = "xyz"


@dataclass(frozen=True)
class CarryKind:
    name: str
    role: bool
    slab: str
    negative: bool
    faults: tuple


# Window kinds put the plane in the last ulp below a power of two in
# magnitude. Exact kinds land on the power of two through a difference in
# which c outweighs q * s.
CARRY_KINDS = (
    CarryKind("carry exit", EXIT, WINDOW, False, (NO_CARRY, FLIP)),
    CarryKind("carry entry", ENTRY, WINDOW, True, (NO_CARRY, FLIP)),
    CarryKind("complement exit", EXIT, EXACT, None, (NO_CARRY,)),
    CarryKind("complement entry", ENTRY, EXACT, None, (NO_CARRY,)),
    CarryKind("ones entry", ENTRY, WINDOW, False, (FALSE_CARRY, FLIP)),
    CarryKind("ones exit", EXIT, WINDOW, True, (FALSE_CARRY, FLIP)),
)

FLIP_KINDS = tuple((axis, sign, role) for axis in range(3) for sign in (1, -1)
                   for role in (ENTRY, EXIT))


@dataclass
class Probe:
    name: str
    ray: traverse.Ray
    faults: tuple


@dataclass
class Corner:
    window: list
    exact: list
    flip: NodeSpec


def value(bits):
    """Exact value of an FP32 pattern after the input flush."""
    kind, sign, significand, exponent = fp32.decode(bits)
    if kind != fp32.FINITE:
        return Fraction(0)
    magnitude = Fraction(significand) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


def exact_bits(number):
    """FP32 pattern of a rational that FP32 holds exactly, else None."""
    bits = float_bits(float(number))
    if value(bits) != number or (number != 0 and (bits >> 23) & 0xFF == 0):
        return None
    return bits


def step(node, axis):
    return Fraction(2) ** (node.e[axis] - 127)


def world_box(node, child):
    """World bounds of a child box, as exact rationals."""
    lower = tuple(value(node.p[axis]) + child.qlo[axis] * step(node, axis) for axis in range(3))
    upper = tuple(value(node.p[axis]) + child.qhi[axis] * step(node, axis) for axis in range(3))
    return lower, upper


def bounds(node):
    boxes = [world_box(node, child) for child in node.children]
    lower = tuple(min(box[0][axis] for box in boxes) for axis in range(3))
    upper = tuple(max(box[1][axis] for box in boxes) for axis in range(3))
    return lower, upper


def enclose(parent, child):
    """Quantized box of a child node in its parent's frame, one step wider on each side."""
    lower, upper = bounds(child)
    qlo = []
    qhi = []
    for axis in range(3):
        origin = value(parent.p[axis])
        low = (lower[axis] - origin) // step(parent, axis) - 1
        high = -((origin - upper[axis]) // step(parent, axis)) + 1
        if not 0 <= low <= high <= 255:
            raise traverse.SceneError("test corner does not fit its parent node")
        qlo.append(int(low))
        qhi.append(int(high))
    return tuple(qlo), tuple(qhi)


def add_child_node(parent, child):
    qlo, qhi = enclose(parent, child)
    parent.add_node(qlo, qhi, child)


# Scene

def world(offset, axis):
    return CORNER_ORIGIN[axis] + offset


def slab_node(axis, plane, exponent, region, first_leaf):
    p = [float_bits(world(region[0][other], other)) for other in range(3)]
    e = [FINE_EXPONENT] * 3
    p[axis] = float_bits(world(plane, axis))
    e[axis] = exponent
    node = NodeSpec(tuple(p), tuple(e))
    others = [other for other in range(3) if other != axis]
    for index, span in enumerate(SLAB_SPANS):
        qlo = [0, 0, 0]
        qhi = [0, 0, 0]
        qlo[axis], qhi[axis] = span
        for position, other in enumerate(others):
            qlo[other], qhi[other] = QUADRANTS[(index >> position) & 1]
        node.add_leaf(qlo, qhi, first_leaf + index)
    return node


def corner_nodes():
    """Test corner: one group per axis holding a window and an exact slab, and a flip node."""
    corner = NodeSpec(tuple(float_bits(coordinate) for coordinate in CORNER_ORIGIN),
                      (COARSE_EXPONENT,) * 3)
    window = []
    exact = []
    for axis, region in enumerate(GROUP_REGIONS):
        e = [FINE_EXPONENT] * 3
        e[axis] = COARSE_EXPONENT
        group = NodeSpec(tuple(float_bits(world(region[0][other], other)) for other in range(3)),
                         tuple(e))
        window.append(slab_node(axis, WINDOW_PLANE, WINDOW_EXPONENT, region,
                                0x500000 + 0x100 * axis))
        exact.append(slab_node(axis, EXACT_PLANE, EXACT_EXPONENT, region,
                               0x500010 + 0x100 * axis))
        add_child_node(group, window[-1])
        add_child_node(group, exact[-1])
        add_child_node(corner, group)

    flip = NodeSpec(tuple(float_bits(world(FLIP_REGION[0][axis], axis)) for axis in range(3)),
                    (FINE_EXPONENT,) * 3)
    for index, (qlo, qhi) in enumerate(FLIP_LEAVES):
        flip.add_leaf(qlo, qhi, 0x500400 + index)
    add_child_node(corner, flip)
    return corner, Corner(window, exact, flip)


def extend(scene):
    """Place a scene under a new root beside the test corner.

    The new root keeps the scene's origin at twice its step, so its first
    child covers every child of the scene with the same s and c and the
    scene's rays keep their records.
    """
    if max(scene.e) >= 255:
        raise traverse.SceneError("scene exponent too large to double its step")
    top = NodeSpec(scene.p, tuple(exponent + 1 for exponent in scene.e))
    top.add_node((0, 0, 0), (128, 128, 128), scene)
    corner, nodes = corner_nodes()
    add_child_node(top, corner)
    return top, nodes


# Rays

def node_planes(node, ray):
    s = tuple(fp32.setup_s(node.e[axis], ray.direction[axis]) for axis in range(3))
    c = tuple(fp32.setup_c(node.p[axis], ray.origin[axis], ray.direction[axis])
              for axis in range(3))
    return s, c


def leaf_outcome(node, child, ray, fault=None):
    """What the leaf contributes to the records: hit and entry distance."""
    s, c = node_planes(node, ray)
    signs = tuple(direction >> 31 for direction in ray.direction)
    hit, entry, _ = fp32.test_child(child.qlo, child.qhi, s, c, signs, ray.tmin, ray.tmax, fault)
    return (hit, entry if hit else None)


def sensitive(node, child, ray, axis, role, kinds, plane_value):
    """Check at the leaf that every fault changes its outcome."""
    outcome = leaf_outcome(node, child, ray)
    if role == ENTRY and outcome != (True, plane_value):
        return False
    for kind in kinds:
        if leaf_outcome(node, child, ray, PlaneFault(axis, role, kind)) == outcome:
            return False
    return True


def face(child, axis, sign, role):
    """q of the plane that plays role for a ray moving with sign along axis."""
    high = (role == EXIT) == (sign > 0)
    return child.qhi[axis] if high else child.qlo[axis]


def plane_shape(kind, q, s, c):
    """Value of a carry kind's plane, or None when the plane has the wrong shape."""
    up = fp32.plane(q, s, c, True)
    down = fp32.plane(q, s, c, False)
    exact = q * value(s) + value(c)
    if kind.slab == WINDOW:
        if exact == 0 or (exact < 0) != kind.negative:
            return None
        far, near = (down, up) if exact < 0 else (up, down)
        if far & 0x7FFFFF != 0 or near & 0x7FFFFF != 0x7FFFFF:
            return None
        if (far & 0x7FFFFFFF) - 1 != near & 0x7FFFFFFF:
            return None
    else:
        if up != down or up & 0x7FFFFF != 0 or exact == 0:
            return None
        if (s >> 31) == (c >> 31) or abs(value(c)) <= abs(q * value(s)):
            return None
    return up if kind.role == EXIT else down


def flip_probe(rng, node, axis, sign, role):
    """Ray whose hit (exit) or entry distance (entry) turns on one directed rounding."""
    for _ in range(ATTEMPTS):
        child = rng.choice(node.children)
        lower, upper = world_box(node, child)
        direction = [rng.choice((-1, 1)) * rng.uniform(0.05, 0.3) for _ in range(3)]
        direction[axis] = sign * rng.uniform(0.6, 1.6)
        inverse = tuple(float_bits(1.0 / component) for component in direction)

        # aim at a point of the chosen face
        point = [float(lower[other]) + float(upper[other] - lower[other]) * rng.uniform(0.3, 0.7)
                 for other in range(3)]
        high = (role == EXIT) == (sign > 0)
        point[axis] = float(upper[axis] if high else lower[axis])
        distance = rng.uniform(2.0, 10.0)
        origin = tuple(float_bits(point[other] - distance / bits_float(inverse[other]))
                       for other in range(3))

        s = fp32.setup_s(node.e[axis], inverse[axis])
        c = fp32.setup_c(node.p[axis], origin[axis], inverse[axis])
        q = face(child, axis, sign, role)
        up = fp32.plane(q, s, c, True)
        down = fp32.plane(q, s, c, False)
        if up == down:
            continue
        if role == EXIT:
            tmin = up
        else:
            tmin = rng.choice((0x00000000, float_bits(bits_float(down) - 1.0)))
        tmax = float_bits(bits_float(up) + 0.25)
        ray = traverse.Ray(origin, inverse, tmin, tmax)
        plane_value = up if role == EXIT else down
        if sensitive(node, child, ray, axis, role, (FLIP,), plane_value):
            name = "flip %s %s%s" % ("exit" if role == EXIT else "entry",
                                     "+" if sign > 0 else "-", AXIS_NAMES[axis])
            return Probe(name, ray, (PlaneFault(axis, role, FLIP),))
    raise traverse.SceneError("no flip ray found for axis %d" % axis)


def carry_probe(rng, nodes, kind, axis, sign):
    """Ray whose records turn on a plane at a power of two."""
    node = (nodes.window if kind.slab == WINDOW else nodes.exact)[axis]
    plane_origin = value(node.p[axis])
    for _ in range(ATTEMPTS):
        child = rng.choice(node.children)
        q = face(child, axis, sign, kind.role)
        scale = Fraction(2) ** rng.randint(-4, 2)

        # place the origin so that the plane lies at the wanted distance
        if kind.slab == WINDOW:
            top = Fraction(2) ** rng.choice((5, 6))
            positive = kind.negative == (sign < 0)
            difference = top - top / 2 ** 24 if positive else -top
        else:
            difference = -(Fraction(2) ** rng.choice((4, 5, 6)) + q * step(node, axis))
        origin_axis = exact_bits(plane_origin - difference)
        if origin_axis is None:
            continue
        direction_axis = exact_bits(sign * scale)
        s = fp32.setup_s(node.e[axis], direction_axis)
        c = fp32.setup_c(node.p[axis], origin_axis, direction_axis)
        target = plane_shape(kind, q, s, c)
        if target is None:
            continue
        distance = value(target)

        # cross the other axes near the middle of the leaf at that distance
        lower, upper = world_box(node, child)
        origin = [0, 0, 0]
        direction = [0, 0, 0]
        origin[axis] = origin_axis
        direction[axis] = direction_axis
        for other in range(3):
            if other == axis:
                continue
            direction[other] = float_bits(rng.choice((-1, 1)) * rng.uniform(24.0, 64.0))
            middle = lower[other] + (upper[other] - lower[other]) * Fraction(rng.uniform(0.35, 0.65))
            origin[other] = float_bits(float(middle - distance / value(direction[other])))

        # bound the walk to a short stretch around the plane
        margin = abs(distance) / 64
        tmax = float_bits(float(distance + margin))
        if kind.role == ENTRY:
            tmin = float_bits(float(distance - margin))
        elif kind.slab == EXACT and distance < 0:
            tmin = target - 1
        else:
            tmin = target
        ray = traverse.Ray(tuple(origin), tuple(direction), tmin, tmax)
        if sensitive(node, child, ray, axis, kind.role, kind.faults, target):
            name = "%s %s%s" % (kind.name, "+" if sign > 0 else "-", AXIS_NAMES[axis])
            faults = tuple(PlaneFault(axis, kind.role, fault) for fault in kind.faults)
            return Probe(name, ray, faults)
    raise traverse.SceneError("no %s ray found for axis %d" % (kind.name, axis))


def probes(nodes, rounds, seed):
    """Rays of every kind, interleaved in shuffled rounds so that all lanes see each kind."""
    rng = random.Random(seed)
    kinds = [("flip", combination) for combination in FLIP_KINDS]
    kinds += [("carry", kind) for kind in CARRY_KINDS]
    turns = {kind: 0 for kind in CARRY_KINDS}
    result = []
    for _ in range(rounds):
        order = list(kinds)
        rng.shuffle(order)
        for family, kind in order:
            if family == "flip":
                axis, sign, role = kind
                result.append(flip_probe(rng, nodes.flip, axis, sign, role))
                continue

            # cycle a carry kind over axes and direction signs
            turn = turns[kind]
            turns[kind] += 1
            axis = turn % 3
            sign = 1 if turn % 6 < 3 else -1
            result.append(carry_probe(rng, nodes, kind, axis, sign))
    return result


def check(memory, probe_list, results, first_index):
    """Stop unless every fault of every probe changes that ray's records."""
    for index, (probe, result) in enumerate(zip(probe_list, results)):
        ray_id = (first_index + index) % traverse.POOL_ENTRIES
        for fault in probe.faults:
            altered = traverse.traverse(memory, probe.ray, ray_id, fault)
            if altered.records == result.records:
                raise AssertionError("ray %d (%s) does not see the %s fault" % (
                    first_index + index, probe.name, fault.kind))
