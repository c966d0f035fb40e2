"""Four lanes against two on every locked case."""

import functools
import os
import unittest
from unittest import mock

from model.uruk import cases, lane, receiver

ROOT = os.path.join(os.path.dirname(__file__), os.pardir, os.pardir)

# case folders, their definitions and the P restart that their own files use
CASE_SETS = (
    (("tests", "cases"), cases.CASES, False),
    (("eco", "cases"), cases.TRAINING_CASES, False),
    (("eco", "eco2", "cases"), cases.RANGE_CASES, True),
)

PARTIAL_BOUND = 1 << 30
SPLIT_KEYS = ("y_part", "xhu_part")
FINAL_KEYS = ("bytes", "bits", "taps", "llr0", "llr1", "runs", "error_energy",
              "inv_lambda", "sizes", "shape")
EVEN_SPLIT = lane.row_range


def locked_cases():
    """(name, directory, restart of its own files) of every case folder."""
    found = []
    for folder, _, own_restart in CASE_SETS:
        base = os.path.join(ROOT, *folder)
        for name in sorted(os.listdir(base)):
            directory = os.path.join(base, name)
            if os.path.isdir(directory):
                found.append((name, directory, own_restart))
    return found


def run(directory, lanes, range_restart=True):
    """One frame of a case with its trace, restarts and P after every symbol.

    The default is release 1.3, which has the P restart of release 1.2.
    """
    config, samples = cases.load(directory)
    restarts = []
    matrices = []

    # P is kept as a hash of its words to keep the memory small
    def observe(pass_index, n, p, restarted):
        restarts.append(restarted)
        matrices.append(hash((tuple(map(tuple, p[0])), tuple(map(tuple, p[1])))))

    result = receiver.run_frame(samples, config, lanes=lanes, trace=True,
                                range_restart=range_restart, observe=observe)
    result["restarts"] = restarts
    result["p_hash"] = matrices
    return config, result


cached_run = functools.lru_cache(maxsize=None)(run)


def partial_sums(entry):
    y = (sum(p[0] for p in entry["y_part"]), sum(p[1] for p in entry["y_part"]))
    return y, sum(entry["xhu_part"])


def differences(first, second):
    """Every output and trace quantity outside the lane partials that differs."""
    found = [key for key in FINAL_KEYS if first[key] != second[key]]
    if len(first["symbols"]) != len(second["symbols"]):
        found.append("symbol count")
    for index, (a, b) in enumerate(zip(first["symbols"], second["symbols"])):
        where = "pass %d n %d" % (a["pass"], a["n"])
        keys = sorted((set(a) | set(b)) - set(SPLIT_KEYS))
        found += ["%s %s" % (where, key) for key in keys if a.get(key) != b.get(key)]
        if partial_sums(a) != partial_sums(b):
            found.append("%s partial sums" % where)
        if first["restarts"][index] != second["restarts"][index]:
            found.append("%s restart" % where)
        if first["p_hash"][index] != second["p_hash"][index]:
            found.append("%s P" % where)
    return found


def partials_over(result, bound):
    """(pass, n, lane, quantity) of every lane partial not below `bound` in magnitude."""
    found = []
    for entry in result["symbols"]:
        for k, (re, im) in enumerate(entry["y_part"]):
            if abs(re) >= bound or abs(im) >= bound:
                found.append((entry["pass"], entry["n"], k, "y"))
        for k, value in enumerate(entry["xhu_part"]):
            if abs(value) >= bound:
                found.append((entry["pass"], entry["n"], k, "xhu"))
    return found


def expected_mismatches(directory, config, result):
    training_field = cases.writes_training(directory)
    return [name for name, lines in cases.expected_files(config, result,
                                                         training_field=training_field).items()
            if cases.read_lines(os.path.join(directory, name)) != lines]


def shifted_split(index, lanes):
    """Lane 1 of four takes rows 9 to 16, so row 8 is lost and row 16 is doubled."""
    first, last = EVEN_SPLIT(index, lanes)
    if lanes == 4 and index == 1:
        return first + 1, last + 1
    return first, last


class FourLanes(unittest.TestCase):
    """Every case of tests/cases, eco/cases and eco/eco2/cases at full length.

    Expected: at release 1.3 (with the P restart) lanes = 4 gives the decoded
    bytes, taps, both LLR memories, decoder runs and every per-symbol trace
    quantity, P and restart of lanes = 2. Only the partials differ, and their
    sums are equal. The lanes = 4 run matches each case's expected files, both
    at release 1.3 and with the settings that generated the files (no restart
    for tests/cases and eco/cases). At four lanes every partial stays below
    2^30 in magnitude, and so does the partial of full-scale operands,
    2^30 - 2^15. No case is left out.
    """

    def test_every_locked_case_is_run(self):
        names = sorted(name for name, _, _ in locked_cases())
        defined = sorted(name for _, table, _ in CASE_SETS for name in table)
        self.assertEqual(names, defined)
        for folder, table, _ in CASE_SETS:
            self.assertGreater(len(table), 0, folder)

    def test_outputs_equal_those_of_two_lanes(self):
        for name, directory, own_restart in locked_cases():
            with self.subTest(case=name):
                config, four = cached_run(directory, 4)
                _, two = cached_run(directory, 2)
                self.assertEqual(len(four["symbols"]), config.passes * four["shape"][0])
                self.assertEqual({len(entry["y_part"]) for entry in four["symbols"]}, {4})
                self.assertEqual({len(entry["y_part"]) for entry in two["symbols"]}, {2})
                self.assertEqual(differences(four, two), [])

                # the range cases take the restart path, the others never do
                self.assertEqual(any(four["restarts"]), own_restart)

    def test_expected_files_at_four_lanes(self):
        for name, directory, own_restart in locked_cases():
            with self.subTest(case=name):
                config, four = cached_run(directory, 4)
                self.assertEqual(expected_mismatches(directory, config, four), [])
                if not own_restart:
                    config, own = run(directory, 4, range_restart=False)
                    self.assertEqual(expected_mismatches(directory, config, own), [])

    def test_partials_stay_below_2_30(self):
        for name, directory, _ in locked_cases():
            with self.subTest(case=name):
                _, four = cached_run(directory, 4)
                self.assertEqual(partials_over(four, PARTIAL_BOUND), [])

    def test_full_scale_partial_stays_below_2_30(self):
        # w and u saturate to +-(2^15 - 1), x reaches -2^11
        rows = range(*EVEN_SPLIT(0, 4))
        x = [(-2048, -2048)] * lane.TAPS
        u = [(-32767, -32767)] * lane.TAPS
        (y_re, _), xhu = lane.partials(rows, [(-32767, -32767)] * lane.TAPS, x, u)
        (_, y_im), _ = lane.partials(rows, [(-32767, 32767)] * lane.TAPS, x, u)
        largest = 8 * 2 * 32767 * 2048
        self.assertEqual((y_re, y_im, xhu), (largest, largest, largest))
        self.assertLess(largest, PARTIAL_BOUND)


class BadInputs(unittest.TestCase):
    """The checks of FourLanes on wrong results.

    Expected: a split with lane 1's rows shifted by one differs from lanes = 2,
    a tap changed in one bit fails the taps file, and a partial of 2^30 is
    reported.
    """

    def test_comparison_sees_a_shifted_split(self):
        directory = os.path.join(ROOT, "tests", "cases", "w24")
        _, two = cached_run(directory, 2)
        with mock.patch.object(lane, "row_range", shifted_split):
            _, wrong = run(directory, 4)
        self.assertEqual(len(wrong["symbols"]), len(two["symbols"]))
        found = differences(wrong, two)
        self.assertIn("pass 0 n 0 u", found)
        self.assertIn("taps", found)

    def test_file_check_sees_a_wrong_tap(self):
        directory = os.path.join(ROOT, "tests", "cases", "w24")
        config, four = cached_run(directory, 4)
        taps = list(four["taps"])
        taps[5] = (taps[5][0] ^ 1, taps[5][1])
        wrong = dict(four, taps=taps)
        self.assertEqual(expected_mismatches(directory, config, wrong), ["expect_taps.hex"])

    def test_bound_check_sees_a_large_partial(self):
        directory = os.path.join(ROOT, "tests", "cases", "w24")
        _, four = cached_run(directory, 4)
        entry = dict(four["symbols"][30])
        entry["xhu_part"] = entry["xhu_part"][:2] + [-PARTIAL_BOUND] + entry["xhu_part"][3:]
        wrong = dict(four, symbols=[entry])
        self.assertEqual(partials_over(wrong, PARTIAL_BOUND), [(entry["pass"], entry["n"], 2, "xhu")])


if __name__ == "__main__":
    unittest.main()
