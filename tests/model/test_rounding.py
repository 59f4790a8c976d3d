# Rounding-sensitive ray tests

import dataclasses
import unittest

from model.rtu_model import rounding, scenes, traverse
from model.rtu_model.cases import add_leaf, slab
from model.rtu_model.fp32 import PlaneFault
from model.rtu_model.scenes import grid_node, make_ray


def small_scene():
    root = grid_node(exponent=125)
    add_leaf(root, slab(1, 2), 0x000101)
    add_leaf(root, slab(3, 5), 0x000102)
    return root


class RoundingProbes(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        top, corner = rounding.extend(small_scene())
        cls.memory = scenes.build_memory(top, 0x20, 0x00400000)
        cls.probes = rounding.probes(corner, 1, 11)
        cls.results = [traverse.traverse(cls.memory, probe.ray, index)
                       for index, probe in enumerate(cls.probes)]

    def test_one_round_holds_every_kind(self):
        kinds = {probe.name.rsplit(" ", 1)[0] for probe in self.probes}
        self.assertEqual(len(self.probes), 18)
        self.assertEqual(kinds, {"flip entry", "flip exit", "carry exit", "carry entry",
                                 "complement exit", "complement entry", "ones entry",
                                 "ones exit"})
        rounding.check(self.memory, self.probes, self.results, 0)

    def test_check_stops_on_an_insensitive_ray(self):
        probe = self.probes[0]
        wrong_axis = PlaneFault((probe.faults[0].axis + 1) % 3, probe.faults[0].exit,
                                probe.faults[0].kind)
        altered = dataclasses.replace(probe, faults=(wrong_axis,))
        with self.assertRaises(AssertionError):
            rounding.check(self.memory, [altered], self.results[:1], 0)

    def test_scene_rays_keep_their_records(self):
        scene = traverse.NodeMemory(self.memory.beats, self.memory.node_base,
                                    self.memory.node(self.memory.root)[1][0].ref)
        ray = make_ray((0.0, 0.5, 0.5), (1.0, 0.001, -0.001))
        self.assertEqual(traverse.traverse(self.memory, ray, 3).records,
                         traverse.traverse(scene, ray, 3).records)
        self.assertEqual(len(traverse.traverse(scene, ray, 3).records), 3)


if __name__ == "__main__":
    unittest.main()
