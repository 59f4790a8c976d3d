# Generated case checks

import os
import unittest

from model.rtu_model import cases, fp32, traverse, vectors

CASE_FOLDER = os.path.join(os.path.dirname(__file__), os.pardir, "cases")


class CaseFiles(unittest.TestCase):

    def test_files_match_a_fresh_generation(self):
        names = set()
        for case, files in cases.generate():
            names.add(case.name)
            print("\ncase %s: %d rays" % (case.name, len(case.rays)), end="", flush=True)
            for file_name, text in files.items():
                path = os.path.join(CASE_FOLDER, case.name, file_name)
                with self.subTest(case=case.name, file=file_name):
                    self.assertTrue(os.path.exists(path), "%s is missing" % path)
                    with open(path) as handle:
                        self.assertTrue(handle.read() == text,
                                        "%s is stale, regenerate with %s" % (path, cases.GENERATOR))

        # other inputs share the folder, so only generated cases count
        on_disk = {name for name in os.listdir(CASE_FOLDER)
                   if os.path.exists(os.path.join(CASE_FOLDER, name, "params.hex"))}
        self.assertEqual(on_disk, names)

    def test_index_and_parameters_agree(self):
        folder = os.path.join(CASE_FOLDER, "final")
        with open(os.path.join(folder, "params.hex")) as handle:
            root, base, rays, records, beats, tests = [int(line, 16) for line in handle]
        with open(os.path.join(folder, "index.hex")) as handle:
            index = [int(line, 16) for line in handle]
        with open(os.path.join(folder, "expect.hex")) as handle:
            expect = [int(line, 16) for line in handle]
        self.assertEqual((len(index), len(expect)), (rays, records))
        self.assertEqual(sum(line & 0xFFFF for line in index), tests)
        for ray_id, line in enumerate(index):
            first = line >> 32
            count = (line >> 16) & 0xFFFF
            final = expect[first + count - 1]
            self.assertEqual((final >> 32) & traverse.LEAF_MASK, traverse.FINAL_LEAF)
            self.assertEqual(final >> 55, ray_id % traverse.POOL_ENTRIES)


class EqualCase(unittest.TestCase):

    def test_every_ray_fetches_five_nodes_and_tests_twenty_boxes(self):
        case = cases.equal_case()
        case.run()
        cases.check_equal(case)
        _, children = case.memory.node(case.memory.root)
        self.assertEqual([(child.leaf, child.qlo, child.qhi) for child in children],
                         [(False, (0, 0, 0), (255, 255, 255))] * 4)
        for child in children:
            _, leaves = case.memory.node(child.ref)
            self.assertEqual(len(leaves), 4)
            for leaf in leaves:
                self.assertTrue(leaf.leaf)
                self.assertEqual([high - low for low, high in zip(leaf.qlo, leaf.qhi)], [5, 5, 5])
        self.assertEqual({(result.nodes, result.box_tests) for result in case.results}, {(5, 20)})

    def test_check_fails_on_a_narrow_inner_box(self):
        case = cases.equal_case()

        # halve the first inner box along x, so that some rays miss it
        root = case.memory.root
        child = traverse.decode_child(case.memory.beats[root + 1])
        case.memory.beats[root + 1] = traverse.encode_child(child.qlo, (127, 255, 255), False, child.ref)
        case.run()
        with self.assertRaises(AssertionError):
            cases.check_equal(case)


class Vectors(unittest.TestCase):

    def test_repeatable_and_well_formed(self):
        widths = {"plane": [2, 8, 8, 1, 8], "setup": [2, 8, 8, 8, 8, 8],
                  "tester": [6, 6, 24, 24, 1, 8, 8, 1, 8, 8]}
        for kind, expected in widths.items():
            lines = vectors.generate(kind, 200, 3)
            self.assertEqual(lines, vectors.generate(kind, 200, 3))
            for line in lines:
                self.assertEqual([len(part) for part in line.split()], expected, line)

    def test_plane_lines_recompute(self):
        for line in vectors.generate("plane", 300, 4):
            q, s, c, round_up, expected = [int(part, 16) for part in line.split()]
            self.assertEqual(fp32.plane(q, s, c, bool(round_up)), expected)


if __name__ == "__main__":
    unittest.main()
