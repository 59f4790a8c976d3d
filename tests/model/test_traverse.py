# Traversal tests

import random
import unittest

from model.rtu_model import cases, scenes, traverse
from model.rtu_model.cases import add_leaf, add_node, slab
from model.rtu_model.scenes import bits_float, float_bits, grid_node, make_ray
from model.rtu_model.traverse import SceneError

FINAL = traverse.FINAL_LEAF


def along_x(tmin=0.0, tmax=float("inf"), z=0.5):
    """Ray from x = 0 along +x, so distances equal x on the 1/16 grid."""
    return make_ray((0.0, 0.5, z), (1.0, 1.0 / 1024, 1.0 / 1024), tmin, tmax)


def unpack(records):
    """Records as (ray ID, leaf, distance) with the distance as a float."""
    return [(record >> 55, (record >> 32) & traverse.LEAF_MASK, bits_float(record & 0xFFFFFFFF))
            for record in records]


def single_band(tree, end, band):
    """Scene holding one of the banded trees, band k at z in [2k, 2k + 1]."""
    root = grid_node()
    add_node(root, slab(0, end, z=(2 * band, 2 * band + 1)), tree)
    return scenes.build_memory(root, 0x10, 0xFFFFFFF0)


class PushOrder(unittest.TestCase):

    def test_near_first_and_ties_by_index(self):
        root = grid_node()
        add_leaf(root, slab(2, 3), 0x30)
        add_leaf(root, slab(1, 3), 0x31)
        add_leaf(root, slab(1, 2), 0x32)
        add_leaf(root, slab(3, 4), 0x33)
        memory = scenes.build_memory(root, 0x4, 0x100)
        result = traverse.traverse(memory, along_x(), 5)
        self.assertEqual(unpack(result.records),
                         [(5, 0x31, 1.0), (5, 0x32, 1.0), (5, 0x30, 2.0), (5, 0x33, 3.0),
                          (5, FINAL, 0.0)])
        self.assertEqual(result.box_tests, 4)

    def test_negative_zero_ties(self):
        root = grid_node()
        add_leaf(root, slab(0, 2), 0x40)
        add_leaf(root, slab(0, 1), 0x41)
        memory = scenes.build_memory(root, 0x1, 0x0)
        ray = make_ray((0.5, 0.5, 0.5), (1.0, 1.0 / 1024, 1.0 / 1024), 0x80000000)
        result = traverse.traverse(memory, ray, 0)
        self.assertEqual([record & 0xFFFFFFFF for record in result.records[:2]],
                         [0x80000000, 0x80000000])
        self.assertEqual([(record >> 32) & 0x7FFFFF for record in result.records[:2]],
                         [0x40, 0x41])


class DropDeepest(unittest.TestCase):

    def setUp(self):
        root = grid_node()
        near = add_node(root, slab(0, 4))
        add_leaf(root, slab(10, 10.5), 0x10)
        add_leaf(root, slab(11, 11.5), 0x11)
        add_leaf(root, slab(12, 12.5), 0x12)
        inner = add_node(near, slab(0, 1))
        for index in range(3):
            add_leaf(near, slab(1 + index, 2 + index), 0x21 + index)
        for index in range(4):
            add_leaf(inner, slab(index / 4, (index + 1) / 4), 0x31 + index)
        self.memory = scenes.build_memory(root, 0x20, 0x1000)

    def test_deepest_entries_drop_and_restart_covers_them(self):
        result = traverse.traverse(self.memory, along_x(), 1)
        expected = [(1, 0x31, 0.0), (1, 0x32, 0.25), (1, 0x33, 0.5), (1, 0x34, 0.75),
                    (1, 0x21, 1.0), (1, 0x22, 2.0), (1, 0x23, 3.0), (1, 0x10, 10.0),
                    (1, 0x10, 10.5), (1, 0x11, 11.0), (1, 0x12, 12.0), (1, FINAL, 0.0)]
        self.assertEqual(unpack(result.records), expected)
        self.assertEqual(result.overflows, [True, False])
        self.assertFalse(result.sticky)
        self.assertEqual(result.box_tests, 16)
        self.assertEqual(result.records[-1] & 1, 0)


class DesignReview(unittest.TestCase):

    def test_r1_shared_far_face_ends(self):
        leaves = iter(range(0x1000, 0x2000))
        memory = single_band(cases.r1_tree(leaves), 5, 0)
        result = traverse.traverse(memory, along_x(), 3)
        self.assertEqual(result.overflows, [True, True])
        self.assertEqual(result.records[-1], traverse.final_record(3, True))
        self.assertEqual(len(set(result.records)), len(result.records))
        self.assertTrue(all(distance <= 5.0 for _, _, distance in unpack(result.records)))

        # starting at the face, the restart is refused at once
        result = traverse.traverse(memory, along_x(tmin=5.0), 3)
        self.assertEqual(result.overflows, [True])
        self.assertEqual(result.records[-1] & 1, 1)
        leaves_seen = [leaf for _, leaf, _ in unpack(result.records[:-1])]
        self.assertEqual(len(set(leaves_seen)), len(leaves_seen))

    def test_r4_leaf_at_plus_zero(self):
        case = cases.final_case()
        results = case.run()
        marker = (0x7FFFFE << 32)
        first = results[0].records
        self.assertEqual(first[0], marker)
        for ray_id, result in enumerate(results):
            finals = [record for record in result.records
                      if (record >> 32) & traverse.LEAF_MASK == FINAL]
            self.assertEqual(finals, [result.records[-1]])
            self.assertEqual(result.records[-1] >> 55, ray_id)

    def test_overflow_without_leaf_after_large_exit(self):
        memory = cases.overflow_case().memory
        rng = random.Random(1)
        rays = [cases.banded_ray(rng, 3), cases.banded_ray(rng, 1)]
        first, second = traverse.run(memory, rays)

        # the first ray leaves a large exit distance behind
        self.assertEqual(first.walks, 2)
        self.assertGreater(bits_float(first.records[-2] & 0xFFFFFFFF), 5.0)

        # the second overflows without a leaf and must not restart
        self.assertEqual(second.records, [traverse.final_record(1, True)])
        self.assertEqual(second.overflows, [True])
        self.assertEqual(second.walks, 1)

    def test_dropped_entry_below_restart_sets_sticky(self):
        leaves = iter(range(0x100, 0x200))
        memory = single_band(cases.sticky_tree(leaves), 3, 2)
        result = traverse.traverse(memory, along_x(z=4.5), 9)
        self.assertEqual(result.overflows, [True, False])
        self.assertTrue(result.sticky)
        self.assertEqual(result.records[-1], traverse.final_record(9, True))
        last_leaf = unpack(result.records[-3:-1])
        self.assertEqual(last_leaf[0][1], last_leaf[1][1])
        self.assertEqual([distance for _, _, distance in last_leaf], [2.5, 3.0])

    def test_normal_restart_completes(self):
        leaves = iter(range(0x200, 0x300))
        memory = single_band(cases.restart_tree(leaves), 15, 3)
        result = traverse.traverse(memory, along_x(z=6.5), 2)
        self.assertEqual(result.overflows, [True, False])
        self.assertEqual(result.records[-1], traverse.final_record(2, False))


class DropParity(unittest.TestCase):

    def test_key_rays_rest_on_one_parity(self):
        memory = cases.overflow_scene()
        rng = random.Random(5)
        for paired in (False, True):
            for third in range(3):
                ray = cases.key_ray(rng, (3.0, 4.0) if paired else (2.0, 3.0), third)
                result = traverse.traverse(memory, ray, 7)
                parity = cases.key_pads(paired, third) % 2
                with self.subTest(paired=paired, third=third):
                    self.assertEqual(result.records[-1], traverse.final_record(7, True))
                    self.assertEqual(len(result.records), 2)

                    # only the key's own parity turns the flag off
                    for forced in (0, 1):
                        fault = traverse.DropFault(forced, cases.KEY_BIT)
                        faulted = traverse.traverse(memory, ray, 7, drop_fault=fault)
                        self.assertEqual(faulted.records[:-1], result.records[:-1])
                        self.assertEqual(faulted.records[-1] & 1, int(forced != parity))

    def test_drops_are_numbered_over_all_walks(self):
        leaves = iter(range(0x1000, 0x2000))
        memory = single_band(cases.r1_tree(leaves), 5, 0)
        result = traverse.traverse(memory, along_x(), 3)
        walks = [walk for walk, _ in result.drops]
        self.assertEqual(walks, sorted(walks))
        self.assertEqual(set(walks), {0, 1})
        self.assertEqual(len(result.walk_tmins), 2)


class Rejection(unittest.TestCase):

    def test_reserved_leaf_in_builder(self):
        root = grid_node()
        add_leaf(root, slab(0, 1), 0x7FFFFF)
        with self.assertRaises(SceneError):
            scenes.build_memory(root, 0x1, 0x0)

    def test_reserved_leaf_in_raw_memory(self):
        header = traverse.encode_header((0, 0, 0), (127, 127, 127), 2)
        good = traverse.encode_child((0, 0, 0), (1, 1, 1), True, 0x7FFFFE)
        reserved = good | (1 << 64)
        memory = traverse.NodeMemory([0, header, good, reserved], 0xFFFFFFFF, 0x1)
        with self.assertRaises(SceneError):
            memory.validate()
        with self.assertRaises(SceneError):
            traverse.traverse(memory, along_x(), 0)

        # upper reference bits are ignored, so 0xFF7FFFFF is reserved too
        with self.assertRaises(SceneError):
            traverse.encode_child((0, 0, 0), (1, 1, 1), True, 0xFF7FFFFF)

    def test_count_out_of_range(self):
        with self.assertRaises(SceneError):
            traverse.encode_header((0, 0, 0), (127, 127, 127), 5)
        with self.assertRaises(SceneError):
            traverse.encode_header((0, 0, 0), (127, 127, 127), 0)

        # a four-child header with only two child beats left in memory
        header = traverse.encode_header((0, 0, 0), (127, 127, 127), 4)
        child = traverse.encode_child((0, 0, 0), (1, 1, 1), True, 0x5)
        memory = traverse.NodeMemory([header, child, child], 0x0, 0x0)
        with self.assertRaises(SceneError):
            memory.validate()

    def test_address_outside_memory(self):
        header = traverse.encode_header((0, 0, 0), (127, 127, 127), 1)
        child = traverse.encode_child((0, 0, 0), (255, 255, 255), False, 0x40)
        memory = traverse.NodeMemory([header, child], 0x0, 0x0)
        with self.assertRaises(SceneError):
            traverse.traverse(memory, along_x(), 0)


class Addressing(unittest.TestCase):

    def test_wrap_around_base(self):
        header = traverse.encode_header((0, 0, 0), (123, 123, 123), 1)
        child = traverse.encode_child((0, 0, 0), (16, 16, 16), True, 0x77)
        beats = [0] * 0x1002 + [header, child]
        memory = traverse.NodeMemory(beats, 0xFFFFF000, 0x1002)
        self.assertEqual(memory.address(0x1002), 0x00000002)
        result = traverse.traverse(memory, along_x(), 0)
        self.assertEqual(unpack(result.records)[0][1], 0x77)

    def test_ray_word_layout(self):
        ray = make_ray((1.0, 2.0, 3.0), (1.0, 0.5, 0.25), 0.0, 8.0)
        word = ray.word()
        self.assertEqual(word & 0xFFFFFFFF, float_bits(1.0))
        self.assertEqual((word >> 96) & 0xFFFFFFFF, float_bits(1.0))
        self.assertEqual((word >> 128) & 0xFFFFFFFF, float_bits(2.0))
        self.assertEqual(word >> 224, float_bits(8.0))
        self.assertEqual(traverse.Ray.from_word(word), ray)

    def test_ray_ids_wrap(self):
        root = grid_node()
        add_leaf(root, slab(14, 15), 0x1)
        memory = scenes.build_memory(root, 0x1, 0x0)
        results = traverse.run(memory, [along_x()] * 514)
        self.assertEqual(results[513].records,
                         [traverse.record(1, 0x1, float_bits(14.0)), traverse.final_record(1, False)])


if __name__ == "__main__":
    unittest.main()
