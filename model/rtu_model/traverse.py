# Ray traversal

from dataclasses import dataclass, field

from . import fp32

STACK_DEPTH = 8
POOL_ENTRIES = 512
FINAL_LEAF = 0x7FFFFF
LEAF_MASK = 0x7FFFFF
WORD_MASK = 0xFFFFFFFF
NODE_VISIT_LIMIT = 200000


class SceneError(ValueError):
    """Node memory that the block may not be given."""


@dataclass
class Ray:
    origin: tuple
    direction: tuple
    tmin: int
    tmax: int

    def word(self):
        fields = list(self.origin) + list(self.direction) + [self.tmin, self.tmax]
        value = 0
        for index, bits in enumerate(fields):
            value |= (bits & WORD_MASK) << (32 * index)
        return value

    @classmethod
    def from_word(cls, word):
        fields = [(word >> (32 * index)) & WORD_MASK for index in range(8)]
        return cls(tuple(fields[0:3]), tuple(fields[3:6]), fields[6], fields[7])


@dataclass
class Header:
    p: tuple
    e: tuple
    count: int


@dataclass
class Child:
    qlo: tuple
    qhi: tuple
    leaf: bool
    ref: int


@dataclass
class Entry:
    ref: int
    leaf: bool
    entry: int
    exit: int


@dataclass
class RayResult:
    records: list
    box_tests: int
    nodes: int = 0
    walks: int = 1
    overflows: list = field(default_factory=list)
    sticky: bool = False
    deepest: int = 0
    walk_tmins: list = field(default_factory=list)
    drops: list = field(default_factory=list)


@dataclass(frozen=True)
class DropFault:
    """Bits forced on the entry distance of every entry dropped at one stack parity.

    In a circular-buffer stack the bottom advances one position with each drop and
    stays put over a restart, so the n-th drop of a ray (from 0) sits at position
    n mod STACK_DEPTH.
    """
    parity: int
    bits: int


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_header(word):
    p = tuple(field_of(word, 32 * axis, 32) for axis in range(3))
    e = tuple(field_of(word, 96 + 8 * axis, 8) for axis in range(3))
    return Header(p, e, field_of(word, 120, 2) + 1)


def decode_child(word):
    qlo = tuple(field_of(word, 8 * axis, 8) for axis in range(3))
    qhi = tuple(field_of(word, 24 + 8 * axis, 8) for axis in range(3))
    return Child(qlo, qhi, bool(field_of(word, 48, 1)), field_of(word, 64, 32))


def encode_header(p, e, count):
    if not 1 <= count <= 4:
        raise SceneError("node child count %d out of range" % count)
    word = 0
    for axis in range(3):
        word |= (p[axis] & WORD_MASK) << (32 * axis)
        word |= (e[axis] & 0xFF) << (96 + 8 * axis)
    return word | ((count - 1) << 120)


def encode_child(qlo, qhi, leaf, ref, filler=0):
    """Pack a child beat; filler lands only in the ignored bits."""
    if leaf and (ref & LEAF_MASK) == FINAL_LEAF:
        raise SceneError("leaf reference 0x7FFFFF is reserved")
    word = 0
    for axis in range(3):
        word |= (qlo[axis] & 0xFF) << (8 * axis)
        word |= (qhi[axis] & 0xFF) << (24 + 8 * axis)
    word |= int(bool(leaf)) << 48
    word |= (ref & WORD_MASK) << 64
    ignored = (0xFFFF_FFFF << 96) | (0x7FFF << 49)
    if leaf:
        ignored |= 0x1FF << 87
    return word | (filler & ignored)


class NodeMemory:
    """Node memory seen through the fetch port, in 128-bit beats from NODE_BASE."""

    def __init__(self, beats, node_base, root):
        self.beats = beats
        self.node_base = node_base & WORD_MASK
        self.root = root & WORD_MASK

    def address(self, offset):
        return (self.node_base + offset) & WORD_MASK

    def beat(self, address):
        index = (address - self.node_base) & WORD_MASK
        if index >= len(self.beats):
            raise SceneError("node address 0x%08x outside node memory" % address)
        return self.beats[index]

    def node(self, offset):
        """Return the header and children of the node at an offset."""
        address = self.address(offset)
        header = decode_header(self.beat(address))
        if ((address - self.node_base) & WORD_MASK) + header.count >= len(self.beats):
            raise SceneError("node at 0x%08x has children past the end of node memory" % address)
        children = []
        for index in range(header.count):
            child = decode_child(self.beat((address + 1 + index) & WORD_MASK))
            if child.leaf and (child.ref & LEAF_MASK) == FINAL_LEAF:
                raise SceneError("node at 0x%08x uses the reserved leaf reference" % address)
            children.append(child)
        return header, children

    def validate(self):
        """Walk every node reachable from ROOT and reject reserved or broken content."""
        seen = set()
        pending = [self.root]
        while pending:
            offset = pending.pop()
            if offset in seen:
                continue
            seen.add(offset)
            _, children = self.node(offset)
            for child in children:
                if not child.leaf:
                    pending.append(child.ref)
        return len(seen)


def record(ray_id, leaf, distance):
    return ((ray_id & 0x1FF) << 55) | ((leaf & LEAF_MASK) << 32) | (distance & WORD_MASK)


def final_record(ray_id, incomplete):
    return ((ray_id & 0x1FF) << 55) | (FINAL_LEAF << 32) | int(bool(incomplete))


def nearer(first, second):
    """Order hits by entry distance, then child index."""
    first_index, first_entry = first
    second_index, second_entry = second
    if fp32.fp_less(first_entry, second_entry):
        return True
    if fp32.fp_less(second_entry, first_entry):
        return False
    return first_index < second_index


def sort_near_to_far(hits):
    ordered = []
    for hit in hits:
        position = 0
        while position < len(ordered) and nearer((ordered[position][0], ordered[position][1].entry),
                                                  (hit[0], hit[1].entry)):
            position += 1
        ordered.insert(position, hit)
    return [entry for _, entry in ordered]


def traverse(memory, ray, ray_id, fault=None, drop_fault=None):
    """Walk one ray and return its records (final last) and its box-test count.

    fault (an fp32.PlaneFault) alters one plane in every box test, and drop_fault
    (a DropFault) the dropped-minimum bookkeeping; only the case generator's
    sensitivity checks use them.
    """
    result = RayResult(records=[], box_tests=0)
    walk_tmin = ray.tmin
    result.walk_tmins.append(walk_tmin)
    last_exit = ray.tmin
    stack = []
    overflow = False
    sticky = False
    dropped_min = fp32.POSITIVE_INFINITY
    walk_overflowed = False
    dir_sign = tuple(value >> 31 for value in ray.direction)

    def visit(offset):
        nonlocal overflow, dropped_min, walk_overflowed
        result.nodes += 1
        if result.nodes > NODE_VISIT_LIMIT:
            raise SceneError("ray %d visits more than %d nodes" % (ray_id, NODE_VISIT_LIMIT))
        header, children = memory.node(offset)

        # form the node's scale and offset per axis
        s = tuple(fp32.setup_s(header.e[axis], ray.direction[axis]) for axis in range(3))
        c = tuple(fp32.setup_c(header.p[axis], ray.origin[axis], ray.direction[axis])
                  for axis in range(3))

        # test every child
        hits = []
        for index, child in enumerate(children):
            result.box_tests += 1
            hit, entry, exit_ = fp32.test_child(child.qlo, child.qhi, s, c, dir_sign,
                                                walk_tmin, ray.tmax, fault)
            if hit:
                hits.append((index, Entry(child.ref, child.leaf, entry, exit_)))

        # push far first so the nearest ends on top
        for entry in reversed(sort_near_to_far(hits)):
            if len(stack) == STACK_DEPTH:
                dropped = stack.pop(0)
                overflow = True
                walk_overflowed = True
                distance = dropped.entry
                if drop_fault is not None and len(result.drops) % 2 == drop_fault.parity:
                    distance |= drop_fault.bits
                result.drops.append((result.walks - 1, dropped.entry))
                if fp32.fp_less(distance, dropped_min):
                    dropped_min = distance
            stack.append(entry)
        result.deepest = max(result.deepest, len(stack))

    visit(memory.root)
    while True:
        if stack:
            top = stack.pop()
            if top.leaf:
                result.records.append(record(ray_id, top.ref, top.entry))
                last_exit = top.exit
            else:
                visit(top.ref)
            continue

        # empty stack: restart, or end the ray
        result.overflows.append(walk_overflowed)
        if overflow and fp32.fp_greater(last_exit, walk_tmin):
            sticky = sticky or fp32.fp_less(dropped_min, last_exit)
            walk_tmin = last_exit
            overflow = False
            walk_overflowed = False
            dropped_min = fp32.POSITIVE_INFINITY
            result.walks += 1
            result.walk_tmins.append(walk_tmin)
            visit(memory.root)
            continue
        incomplete = True if overflow else sticky
        result.sticky = sticky
        result.records.append(final_record(ray_id, incomplete))
        return result


def run(memory, rays):
    """Traverse rays in arrival order; ray IDs count modulo the pool size."""
    memory.validate()
    return [traverse(memory, ray, index % POOL_ENTRIES) for index, ray in enumerate(rays)]
