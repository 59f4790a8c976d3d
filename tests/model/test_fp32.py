# FP32 arithmetic tests

import unittest

from model.rtu_model import fp32
from model.rtu_model.fp32 import plane, setup_c, setup_s, fp_mul, fp_sub
from model.rtu_model.fp32 import FALSE_CARRY, FLIP, NO_CARRY, PlaneFault

hit_test = fp32.test_child

ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
NAN = 0x7FC00000
INF = 0x7F800000
MINUS_INF = 0xFF800000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000


class PlaneRounding(unittest.TestCase):

    def test_directed_rounding(self):
        # 3 + 0.1f lies between two FP32 values
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, False), 0x40466666)
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, True), 0x40466667)

        # 255 * (1 + 2**-23) is 1.99 ulp above 255
        self.assertEqual(plane(255, 0x3F800001, PLUS_ZERO, False), 0x437F0001)
        self.assertEqual(plane(255, 0x3F800001, PLUS_ZERO, True), 0x437F0002)

        # rounding up carries into the next binade
        self.assertEqual(plane(1, 0x3FFFFFFF, 0x30800000, True), TWO)
        self.assertEqual(plane(1, 0x3FFFFFFF, 0x30800000, False), 0x3FFFFFFF)

    def test_exact_results_are_not_rounded(self):
        self.assertEqual(plane(80, 0x3D800000, PLUS_ZERO, False), 0x40A00000)
        self.assertEqual(plane(80, 0x3D800000, PLUS_ZERO, True), 0x40A00000)

    def test_flush_below_min_normal(self):
        # +0.5 * 2**-126: entry flushes to +0, exit rises to 2**-126
        s = 0x00C00000
        c = 0x80800000
        self.assertEqual(plane(1, s, c, False), PLUS_ZERO)
        self.assertEqual(plane(1, s, c, True), MIN_NORMAL)

        # -0.5 * 2**-126: entry falls to -2**-126, exit flushes to -0
        self.assertEqual(plane(1, MIN_NORMAL, 0x80C00000, False), 0x80800000)
        self.assertEqual(plane(1, MIN_NORMAL, 0x80C00000, True), MINUS_ZERO)

        # exactly 2**-126 is normal
        self.assertEqual(plane(2, 0x00C00000, 0x81000000, True), MIN_NORMAL)
        self.assertEqual(plane(1, 0x01000000, 0x80800000, False), MIN_NORMAL)

    def test_exact_zero_is_plus_zero(self):
        self.assertEqual(plane(2, 0xBFC00000, THREE, False), PLUS_ZERO)
        self.assertEqual(plane(2, 0xBFC00000, THREE, True), PLUS_ZERO)
        self.assertEqual(plane(0, 0xBF800000, MINUS_ZERO, False), PLUS_ZERO)
        self.assertEqual(plane(7, MINUS_ZERO, MINUS_ZERO, True), PLUS_ZERO)

    def test_overflow_follows_direction(self):
        self.assertEqual(plane(255, MAX, PLUS_ZERO, False), MAX)
        self.assertEqual(plane(255, MAX, PLUS_ZERO, True), INF)
        self.assertEqual(plane(255, 0xFF7FFFFF, PLUS_ZERO, False), MINUS_INF)
        self.assertEqual(plane(255, 0xFF7FFFFF, PLUS_ZERO, True), 0xFF7FFFFF)
        self.assertEqual(plane(1, MAX, PLUS_ZERO, True), MAX)

    def test_special_operands(self):
        self.assertTrue(fp32.is_nan(plane(0, INF, PLUS_ZERO, False)))
        self.assertTrue(fp32.is_nan(plane(1, INF, MINUS_INF, True)))
        self.assertTrue(fp32.is_nan(plane(1, ONE, 0xFFC00000, True)))
        self.assertEqual(plane(2, MINUS_INF, ONE, True), MINUS_INF)
        self.assertEqual(plane(0, ONE, INF, False), INF)

    def test_subnormal_inputs_read_as_zero(self):
        self.assertEqual(plane(9, 0x00000001, THREE, False), THREE)
        self.assertEqual(plane(3, ONE, 0x80000001, True), THREE)
        self.assertEqual(plane(3, 0x807FFFFF, 0x007FFFFF, True), PLUS_ZERO)


class PlaneFaults(unittest.TestCase):

    def test_flip_takes_the_other_direction(self):
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, False, FLIP), 0x40466667)
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, True, FLIP), 0x40466666)
        self.assertEqual(plane(80, 0x3D800000, PLUS_ZERO, True, FLIP), 0x40A00000)

    def test_dropped_carry_halves_the_result(self):
        # rounding up past 2 lands on 1
        self.assertEqual(plane(1, 0x3FFFFFFF, 0x30800000, True, NO_CARRY), ONE)

        # -3 + 1 is an exact -2 formed as a complemented sum
        self.assertEqual(plane(1, ONE, 0xC0400000, True, NO_CARRY), 0xBF800000)
        self.assertEqual(plane(0, ONE, 0xC0000000, False, NO_CARRY), 0xBF800000)

        # same signs add magnitudes, and no carry is involved
        self.assertEqual(plane(1, 0xBF800000, 0xC0400000, True, NO_CARRY), 0xC0800000)
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, True, NO_CARRY), 0x40466667)

    def test_false_carry_doubles_an_all_ones_result(self):
        self.assertEqual(plane(1, 0x3FFFFFFF, 0x30800000, False, FALSE_CARRY), 0x407FFFFF)
        self.assertEqual(plane(1, 0x3FFFFFFF, 0x30800000, True, FALSE_CARRY), TWO)
        self.assertEqual(plane(3, ONE, 0x3DCCCCCD, False, FALSE_CARRY), 0x40466666)

    def test_fault_alters_one_plane_only(self):
        ones = (ONE, ONE, ONE)
        offsets = (0x3DCCCCCD,) * 3
        # tmin at the exit of the y axis, 3.1 rounded up
        tmin = 0x40466667
        args = ((0, 0, 0), (3, 3, 3), ones, offsets, (0, 0, 0), tmin, INF)
        self.assertTrue(hit_test(*args)[0])
        self.assertFalse(hit_test(*args, PlaneFault(1, True, FLIP))[0])
        self.assertTrue(hit_test(*args, PlaneFault(1, False, FLIP))[0])
        self.assertTrue(hit_test(*args, PlaneFault(1, True, NO_CARRY))[0])


class NodeSetup(unittest.TestCase):

    def test_scale(self):
        self.assertEqual(setup_s(127, THREE), THREE)
        self.assertEqual(setup_s(1, 0x3FC00000), 0x00C00000)
        self.assertEqual(setup_s(0, ONE), PLUS_ZERO)
        self.assertEqual(setup_s(0, 0xBF800000), MINUS_ZERO)
        self.assertEqual(setup_s(255, 0x3F000000), 0x7F000000)
        self.assertEqual(setup_s(255, ONE), INF)
        self.assertEqual(setup_s(255, 0xBF800000), MINUS_INF)
        self.assertEqual(setup_s(200, MINUS_ZERO), MINUS_ZERO)
        self.assertEqual(setup_s(100, 0x00000001), PLUS_ZERO)
        self.assertEqual(setup_s(3, MINUS_INF), MINUS_INF)
        self.assertTrue(fp32.is_nan(setup_s(127, 0x7F800001)))

    def test_rounding_point(self):
        # the exact product lies 20000 units below 2**-126 and rounds up to it
        self.assertEqual(fp_mul(0x3F7FFF38, 0x00800064), MIN_NORMAL)
        self.assertEqual(setup_c(0x3F7FFF38, PLUS_ZERO, 0x00800064), MIN_NORMAL)
        self.assertEqual(setup_c(0xBF7FFF38, PLUS_ZERO, 0x00800064), 0x80800000)

        # an exact product below 2**-126 flushes with its sign
        self.assertEqual(fp_mul(0x3F7FFFFF, MIN_NORMAL), PLUS_ZERO)
        self.assertEqual(fp_mul(0xBF7FFFFF, MIN_NORMAL), MINUS_ZERO)

    def test_subtraction(self):
        self.assertEqual(fp_sub(THREE, THREE), PLUS_ZERO)
        self.assertEqual(fp_sub(MINUS_ZERO, PLUS_ZERO), PLUS_ZERO)
        self.assertEqual(fp_sub(0x00C00000, MIN_NORMAL), PLUS_ZERO)
        self.assertEqual(fp_sub(MIN_NORMAL, 0x00C00000), MINUS_ZERO)
        self.assertEqual(fp_sub(MAX, 0xFF7FFFFF), INF)
        self.assertTrue(fp32.is_nan(fp_sub(INF, INF)))
        self.assertEqual(fp_sub(INF, MINUS_INF), INF)

    def test_multiplication(self):
        self.assertTrue(fp32.is_nan(fp_mul(INF, PLUS_ZERO)))
        self.assertTrue(fp32.is_nan(fp_mul(0x00000001, MINUS_INF)))
        self.assertEqual(fp_mul(MINUS_ZERO, THREE), MINUS_ZERO)
        self.assertEqual(fp_mul(MINUS_ZERO, 0xC0400000), PLUS_ZERO)
        self.assertEqual(fp_mul(MAX, TWO), INF)
        self.assertEqual(fp_mul(0x3FC00000, TWO), THREE)

    def test_offset(self):
        self.assertEqual(setup_c(0x41000000, ONE, 0xBF800000), 0xC0E00000)
        self.assertTrue(fp32.is_nan(setup_c(ONE, ONE, INF)))
        self.assertEqual(setup_c(TWO, ONE, INF), INF)


class HitTest(unittest.TestCase):
    ones = (ONE, ONE, ONE)
    zeros = (PLUS_ZERO, PLUS_ZERO, PLUS_ZERO)
    positive = (0, 0, 0)

    def test_touching_box_is_hit(self):
        hit, entry, exit_ = hit_test((2, 2, 2), (5, 5, 5), self.ones, self.zeros,
                                     self.positive, 0x40A00000, 0x41100000)
        self.assertEqual((hit, entry, exit_), (True, 0x40A00000, 0x40A00000))
        hit, entry, exit_ = hit_test((2, 2, 2), (5, 5, 5), self.ones, self.zeros,
                                     self.positive, 0x40B00000, 0x41100000)
        self.assertFalse(hit)

    def test_equal_values_keep_the_earlier_operand(self):
        # tmin -0 against entry planes +0
        hit, entry, exit_ = hit_test((0, 0, 0), (0, 0, 0), self.ones, self.zeros,
                                     self.positive, MINUS_ZERO, PLUS_ZERO)
        self.assertEqual((hit, entry, exit_), (True, MINUS_ZERO, PLUS_ZERO))

        # tmax +0 against an exit plane that flushed to -0
        tiny_negative = (0x80C00000, 0x80C00000, 0x80C00000)
        hit, entry, exit_ = hit_test((0, 0, 0), (1, 1, 1), (MIN_NORMAL,) * 3, tiny_negative,
                                     self.positive, MINUS_ZERO, PLUS_ZERO)
        self.assertEqual(exit_, PLUS_ZERO)
        self.assertEqual(entry, MINUS_ZERO)
        self.assertTrue(hit)

    def test_negative_axis_swaps_roles(self):
        s = (0xBF800000, ONE, ONE)
        c = (0x41000000, PLUS_ZERO, PLUS_ZERO)
        hit, entry, exit_ = hit_test((2, 0, 0), (5, 9, 9), s, c, (1, 0, 0),
                                     PLUS_ZERO, INF)
        self.assertEqual((hit, entry, exit_), (True, THREE, 0x40C00000))

        # -0 direction: roles swap and both planes are +0
        s = (MINUS_ZERO, ONE, ONE)
        c = (MINUS_ZERO, PLUS_ZERO, PLUS_ZERO)
        hit, entry, exit_ = hit_test((2, 0, 0), (5, 9, 9), s, c, (1, 0, 0),
                                     MINUS_ZERO, INF)
        self.assertEqual((hit, entry, exit_), (True, MINUS_ZERO, PLUS_ZERO))

    def test_nan_planes_never_cull(self):
        s = (INF, ONE, ONE)
        c = (MINUS_INF, PLUS_ZERO, PLUS_ZERO)
        hit, entry, exit_ = hit_test((0, 1, 1), (4, 2, 2), s, c, self.positive,
                                     PLUS_ZERO, INF)
        self.assertEqual((hit, entry, exit_), (True, ONE, TWO))
        hit, entry, exit_ = hit_test((0, 0, 0), (0, 0, 0), (NAN,) * 3, self.zeros,
                                     self.positive, MINUS_INF, INF)
        self.assertEqual((hit, entry, exit_), (True, MINUS_INF, INF))

    def test_nan_or_inverted_interval_never_hits(self):
        for tmin, tmax in ((NAN, INF), (PLUS_ZERO, 0xFFC00000), (THREE, TWO)):
            hit, _, _ = hit_test((0, 0, 0), (255, 255, 255), self.ones, self.zeros,
                                 self.positive, tmin, tmax)
            self.assertFalse(hit)
        _, entry, exit_ = hit_test((0, 0, 0), (255, 255, 255), self.ones, self.zeros,
                                   self.positive, NAN, 0xFFC00001)
        self.assertEqual((entry, exit_), (NAN, 0xFFC00001))

    def test_subnormal_interval_reads_as_zero(self):
        hit, entry, exit_ = hit_test((0, 0, 0), (0, 0, 0), self.ones, self.zeros,
                                     self.positive, 0x80400000, 0x00400000)
        self.assertEqual((hit, entry, exit_), (True, MINUS_ZERO, PLUS_ZERO))


if __name__ == "__main__":
    unittest.main()
