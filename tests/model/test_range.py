"""Range hold: frames that the release 1.1 update loses at high SNR."""

import unittest

from model.uruk import lane, operating_range, receiver
from model.uruk.operating_range import Point

from .test_receiver import HermitianCheck, case_dir
from model.uruk import cases


def bits_wrong(point, index=0):
    return operating_range.bits_wrong((point, 1, index))


class HighSnr(unittest.TestCase):
    """Frame 0 of seed 1 on the two-path channel, with the reset settings.

    Expected: with the range hold every pass decodes without a bit wrong. The
    release 1.1 update (range_hold False) loses the 30 dB frame in passes 3
    and 4, so the first test fails on the 1.1 model.
    """

    def test_30_db_decodes_in_every_pass(self):
        self.assertEqual(bits_wrong(Point("two", 30.0, 64, 8, 4)), [0, 0, 0, 0])

    def test_release_1_1_loses_the_30_db_frame(self):
        wrong = bits_wrong(Point("two", 30.0, 64, 8, 4, range_hold=False))
        self.assertEqual(wrong[:2], [0, 0])
        self.assertGreater(min(wrong[2:]), 0)

    def test_40_db_with_the_largest_lambda(self):
        point = Point("two", 40.0, 64, 16, 4, lambda_setting=16, p_init=0)
        self.assertEqual(bits_wrong(point), [0, 0, 0, 0])


class Hold(unittest.TestCase):

    def run_40_db(self):
        point = Point("two", 40.0, 64, 8, 4)
        samples, _ = operating_range.frame_input(point, 1, 0)
        held = []
        largest = []
        check = HermitianCheck()

        def observe(pass_index, n, p, hold):
            check(p, pass_index, n)
            held.append(hold)
            largest.append(max(abs(v) for row in p[0] + p[1] for v in row))

        receiver.run_frame(samples, point.config(), observe=observe)
        return held, largest, check

    def test_hold_keeps_p_hermitian_and_in_range(self):
        held, largest, check = self.run_40_db()
        self.assertEqual(check.failures, [])
        self.assertGreater(sum(held), 0)
        self.assertLess(max(largest), (1 << (lane.P_BITS - 1)) - 1)

    def test_hold_follows_the_flag_of_the_previous_symbol(self):
        held, largest, _ = self.run_40_db()
        self.assertFalse(held[0])
        for n in range(1, len(held)):
            self.assertEqual(held[n], largest[n - 1] >= lane.P_LARGE, n)

    def test_bench_case_closest_to_the_bound_never_holds(self):
        config, samples = cases.load(case_dir("lam16"))
        held = []
        receiver.run_frame(samples, config, observe=lambda p, n, P, hold: held.append(hold))
        self.assertEqual(sum(held), 0)


if __name__ == "__main__":
    unittest.main()
