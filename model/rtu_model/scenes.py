# Scene construction

import math
import struct
from dataclasses import dataclass, field

from . import traverse
from .traverse import NodeMemory, Ray, SceneError


def float_bits(value):
    """Round a Python float to FP32 (nearest) and return its pattern."""
    if math.isnan(value):
        return 0x7FC00000
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_below(value):
    """Largest FP32 value not above a Python float."""
    bits = float_bits(value)
    if bits_float(bits) > value:
        bits = bits - 1 if value > 0 else bits + 1
    return bits


def inverse(direction):
    """FP32 inverse direction; a zero component gives an infinity of its sign."""
    if direction == 0.0:
        return 0xFF800000 if math.copysign(1.0, direction) < 0 else 0x7F800000
    return float_bits(1.0 / direction)


def make_ray(origin, direction, tmin=0.0, tmax=math.inf):
    """Ray from Python floats; tmin and tmax may also be FP32 patterns (int)."""
    lower = tmin if isinstance(tmin, int) else float_bits(tmin)
    upper = tmax if isinstance(tmax, int) else float_bits(tmax)
    return Ray(tuple(float_bits(value) for value in origin),
               tuple(inverse(value) for value in direction), lower, upper)


@dataclass
class ChildSpec:
    qlo: tuple
    qhi: tuple
    leaf: bool
    target: object
    filler: int = 0


@dataclass
class NodeSpec:
    p: tuple
    e: tuple
    children: list = field(default_factory=list)

    def add_leaf(self, qlo, qhi, leaf, filler=0):
        self.children.append(ChildSpec(tuple(qlo), tuple(qhi), True, leaf, filler))
        return self

    def add_node(self, qlo, qhi, node, filler=0):
        self.children.append(ChildSpec(tuple(qlo), tuple(qhi), False, node, filler))
        return node


def grid_node(z_origin=0.0, exponent=123):
    """Node on the grid of the hand-built scenes (step 2**(e-127), origin 0 but for z)."""
    return NodeSpec((0, 0, float_bits(z_origin)), (exponent, exponent, exponent))


def layout(root, root_offset, order=None, gap=None):
    """Place nodes in beats, root first at root_offset; return (NodeMemory beats, offsets).

    order takes the breadth-first node list and returns the placement order with the root
    still first; gap returns a number of unused beats to leave before each node.
    """
    nodes = []
    seen = set()
    queue = [root]
    while queue:
        node = queue.pop(0)
        if id(node) in seen:
            continue
        seen.add(id(node))
        nodes.append(node)
        for child in node.children:
            if not child.leaf:
                queue.append(child.target)
    if order is not None:
        nodes = [nodes[0]] + order(nodes[1:])

    # assign offsets
    offsets = {}
    cursor = root_offset
    for node in nodes:
        if gap is not None and node is not root:
            cursor += gap()
        offsets[id(node)] = cursor
        cursor += 1 + len(node.children)
    if cursor > 1 << 32:
        raise SceneError("node memory too large")

    # encode beats
    beats = [0] * cursor
    for node in nodes:
        offset = offsets[id(node)]
        beats[offset] = traverse.encode_header(node.p, node.e, len(node.children))
        for index, child in enumerate(node.children):
            ref = child.target if child.leaf else offsets[id(child.target)]
            beats[offset + 1 + index] = traverse.encode_child(child.qlo, child.qhi, child.leaf,
                                                              ref, child.filler)
    return beats, offsets


def build_memory(root, root_offset, node_base, order=None, gap=None):
    beats, _ = layout(root, root_offset, order, gap)
    memory = NodeMemory(beats, node_base, root_offset)
    memory.validate()
    return memory


# World-space hierarchy

@dataclass
class Primitive:
    lower: tuple
    upper: tuple
    leaf: int


@dataclass
class Group:
    """Box hierarchy before quantization: a leaf when primitive is set."""
    lower: tuple
    upper: tuple
    primitive: object = None
    children: list = field(default_factory=list)


def union(boxes):
    lower = tuple(min(box.lower[axis] for box in boxes) for axis in range(3))
    upper = tuple(max(box.upper[axis] for box in boxes) for axis in range(3))
    return lower, upper


def split(primitives, parts):
    """Cut primitives into parts groups of near-equal size along the widest centroid axis."""
    centres = [[(item.lower[axis] + item.upper[axis]) / 2 for axis in range(3)]
               for item in primitives]
    widths = [max(centre[axis] for centre in centres) - min(centre[axis] for centre in centres)
              for axis in range(3)]
    axis = widths.index(max(widths))
    order = sorted(range(len(primitives)), key=lambda index: (centres[index][axis], index))
    ordered = [primitives[index] for index in order]
    groups = []
    start = 0
    for part in range(parts):
        end = round(len(ordered) * (part + 1) / parts)
        if end > start:
            groups.append(ordered[start:end])
        start = end
    return groups


def split_four(primitives):
    """Two binary cuts, each along its own widest axis."""
    if len(primitives) <= 4:
        return [[item] for item in primitives]
    groups = []
    for half in split(primitives, 2):
        groups.extend(split(half, 2))
    return groups


def build_groups(primitives, partition, make_leaf=None):
    """Top-down build; partition returns child lists, make_leaf may close a group early."""
    if len(primitives) == 1:
        lower, upper = primitives[0].lower, primitives[0].upper
        return Group(lower, upper, primitive=primitives[0])
    if make_leaf is not None:
        leaf = make_leaf(primitives)
        if leaf is not None:
            lower, upper = union(primitives)
            return Group(lower, upper, primitive=Primitive(lower, upper, leaf))
    children = [build_groups(part, partition, make_leaf) for part in partition(primitives)]
    lower, upper = union(children)
    return Group(lower, upper, children=children)


def quantize(group, filler=None):
    """Turn a group hierarchy into node specs with conservative 8-bit child boxes."""
    if group.primitive is not None:
        raise SceneError("the root must be an internal group")
    lower, upper = union(group.children)
    p = []
    e = []
    steps = []
    for axis in range(3):
        origin = bits_float(float_below(lower[axis]))
        extent = upper[axis] - origin
        exponent = -126
        while exponent < 127 and extent > 255 * 2.0 ** exponent:
            exponent += 1
        p.append(float_bits(origin))
        e.append(exponent + 127)
        steps.append((origin, 2.0 ** exponent))

    node = NodeSpec(tuple(p), tuple(e))
    for child in group.children:
        qlo = []
        qhi = []
        for axis in range(3):
            origin, step = steps[axis]
            qlo.append(max(0, min(255, math.floor((child.lower[axis] - origin) / step))))
            qhi.append(max(0, min(255, math.ceil((child.upper[axis] - origin) / step))))
        extra = filler() if filler is not None else 0
        if child.primitive is not None:
            node.add_leaf(qlo, qhi, child.primitive.leaf, extra)
        else:
            node.add_node(qlo, qhi, quantize(child, filler), extra)
    return node
