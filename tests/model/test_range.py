"""P restart: frames that the release 1.1 update loses at high SNR."""

import unittest

from model.uruk import lane, operating_range, receiver
from model.uruk.operating_range import Point

from .test_receiver import HermitianCheck, case_dir
from model.uruk import cases


def bits_wrong(point, index=0):
    return operating_range.bits_wrong((point, 1, index))


class HighSnr(unittest.TestCase):
    """Frame 0 of seed 1 on the two-path channel, with the reset settings.

    Expected: with the P restart every pass decodes without a bit wrong. The
    release 1.1 update (range_restart False) loses the 30 dB frame in passes 3
    and 4, so the first test fails on the 1.1 model.
    """

    def test_30_db_decodes_in_every_pass(self):
        self.assertEqual(bits_wrong(Point("two", 30.0, 64, 8, 4)), [0, 0, 0, 0])

    def test_release_1_1_loses_the_30_db_frame(self):
        wrong = bits_wrong(Point("two", 30.0, 64, 8, 4, range_restart=False))
        self.assertEqual(wrong[:2], [0, 0])
        self.assertGreater(min(wrong[2:]), 0)

    def test_40_db_with_the_largest_lambda(self):
        point = Point("two", 40.0, 64, 16, 4, lambda_setting=16, p_init=0)
        self.assertEqual(bits_wrong(point), [0, 0, 0, 0])


class Restart(unittest.TestCase):

    def run_40_db(self, lambda_setting=4):
        point = Point("two", 40.0, 64, 8, 4, lambda_setting=lambda_setting)
        samples, _ = operating_range.frame_input(point, 1, 0)
        restarted = []
        largest = []
        check = HermitianCheck()

        def observe(pass_index, n, p, restart):
            check(p, pass_index, n)
            restarted.append(restart)
            largest.append(max(abs(v) for row in p[0] + p[1] for v in row))

        result = receiver.run_frame(samples, point.config(), observe=observe, trace=True,
                                     range_restart=True)
        return restarted, largest, check, result

    def test_restart_keeps_p_hermitian_and_in_range(self):
        restarted, largest, check, _ = self.run_40_db(16)
        self.assertEqual(check.failures, [])
        self.assertGreater(sum(restarted), 1)
        self.assertLess(max(largest), (1 << (lane.P_BITS - 1)) - 1)

    def test_restart_follows_the_flag_two_symbols_late(self):
        restarted, largest, _, result = self.run_40_db(16)
        self.assertFalse(restarted[0] or restarted[1])
        for n in range(2, len(restarted)):
            flag = largest[n - 2] >= lane.P_LARGE and not restarted[n - 1]
            clamp = result["symbols"][n - 1]["dn"] < (1 << 22)
            self.assertEqual(restarted[n], flag or clamp, n)

    def test_restart_keeps_the_weights(self):
        restarted, _, _, result = self.run_40_db(16)
        n = restarted.index(True)
        before = result["symbols"][n - 1]["w"]
        self.assertNotEqual(before, [(0, 0)] * lane.TAPS)
        # the restarted symbol starts from the weights of the symbol before
        self.assertEqual(result["symbols"][n]["y"], receiver_output(result["symbols"][n], before))

    def test_bench_cases_never_restart(self):
        for name in ("lam16", "w24", "clamp"):
            config, samples = cases.load(case_dir(name))
            restarted = []
            receiver.run_frame(samples, config, observe=lambda p, n, P, r: restarted.append(r),
                               range_restart=True)
            self.assertEqual(sum(restarted), 0, name)


def receiver_output(entry, w):
    """y of a symbol from its x and the given weights, as the lanes sum it."""
    from model.uruk import phase_loop
    parts = [lane.partials(range(k * 16, (k + 1) * 16), w, entry["x"], entry["u"])[0] for k in range(2)]
    return phase_loop.filter_output(parts)


if __name__ == "__main__":
    unittest.main()
