"""Slack and clock arrival changes of the chip with fill against the chip without, from fill_timing.tcl's tables."""

import csv
import math
import sys
from pathlib import Path

WORST = 20

# The verdict reads setup at the slow corner and hold at the fast one, in
# function, as the chip's sign-off figures are quoted. Every other session
# is listed beside them.
VERDICT_SETUP = "func_slow"
VERDICT_HOLD = "func_fast"


def fail(message):
    sys.exit(f"fill_compare.py: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"no table {path}")
    values = {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames != ["pin", *columns]:
            fail(f"{path} has columns {rows.fieldnames}, not pin and {columns}")
        for row in rows:
            entry = []
            for column in columns:
                try:
                    value = float(row[column])
                except ValueError:
                    fail(f"{path}: {row['pin']} has {column} {row[column]!r}")
                entry.append(value if math.isfinite(value) and abs(value) < 1e6 else None)
            values[row["pin"]] = entry
    if not values:
        fail(f"{path} is empty")
    return values


def worst(slacks, index, count):
    timed = [(entry[index], pin) for pin, entry in slacks.items() if entry[index] is not None]
    if not timed:
        fail("no timed endpoint")
    return [pin for _, pin in sorted(timed)[:count]]


def main():
    if len(sys.argv) < 4:
        fail("usage: fill_compare.py BARE_FOLDER FILLED_FOLDER SESSION...")
    bare, filled = Path(sys.argv[1]), Path(sys.argv[2])
    sessions = sys.argv[3:]
    if VERDICT_SETUP not in sessions or VERDICT_HOLD not in sessions:
        fail(f"the sessions {sessions} leave out {VERDICT_SETUP} or {VERDICT_HOLD}")

    summary = open(filled.parent / "fill_timing.tsv", "w")
    summary.write("session\tcheck\tbare_worst_ns\tfilled_worst_ns\tdelta_ns\tworst20_largest_change_ns\tworst20_mean_change_ns\n")
    deltas = {}
    for session in sessions:
        before = read_table(bare / f"{session}_endpoints.tsv", ["setup_ns", "hold_ns"])
        after = read_table(filled / f"{session}_endpoints.tsv", ["setup_ns", "hold_ns"])
        if before.keys() != after.keys():
            fail(f"{session}: the endpoints differ with and without fill")

        for index, check in enumerate(["setup", "hold"]):
            worst_before = before[worst(before, index, 1)[0]][index]
            worst_after = after[worst(after, index, 1)[0]][index]
            deltas[session, check] = worst_after - worst_before

            # The worst paths of each side, one per endpoint, each compared
            # at its endpoint
            pins = worst(before, index, WORST)
            pins += [pin for pin in worst(after, index, WORST) if pin not in pins]
            changes = [(after[pin][index] - before[pin][index], pin) for pin in pins]
            largest = max(changes, key=lambda change: abs(change[0]))
            mean = sum(change for change, _ in changes) / len(changes)
            every = max(((after[pin][index] - before[pin][index], pin) for pin in before
                         if before[pin][index] is not None and after[pin][index] is not None),
                        key=lambda change: abs(change[0]))
            print(f"FILL_PATHS {session} {check}: worst {worst_before:.4f} ns without fill, {worst_after:.4f} ns with, "
                  f"change {worst_after - worst_before:+.4f} ns; over the {len(pins)} worst endpoints of both, "
                  f"mean change {mean:+.4f} ns, largest {largest[0]:+.4f} ns at {largest[1]}; "
                  f"largest over every endpoint {every[0]:+.4f} ns at {every[1]}")
            summary.write(f"{session}\t{check}\t{worst_before:.4f}\t{worst_after:.4f}\t{worst_after - worst_before:+.4f}"
                          f"\t{largest[0]:+.4f}\t{mean:+.4f}\n")

        # Clock arrivals, insertion and skew
        before = read_table(bare / f"{session}_clocks.tsv", ["late_ns", "early_ns"])
        after = read_table(filled / f"{session}_clocks.tsv", ["late_ns", "early_ns"])
        if before.keys() != after.keys():
            fail(f"{session}: the clock pins differ with and without fill")
        shifts = [(after[pin][index] - before[pin][index], pin) for pin in before for index in (0, 1)]
        largest = max(shifts, key=lambda shift: abs(shift[0]))
        figures = []
        for table in (before, after):
            late = [entry[0] for entry in table.values()]
            figures.append((max(late), max(late) - min(late)))
        print(f"FILL_CLOCKS {session}: {len(before)} clock pins, largest arrival change {largest[0]:+.4f} ns at {largest[1]}; "
              f"insertion {figures[0][0]:.4f} to {figures[1][0]:.4f} ns, skew {figures[0][1]:.4f} to {figures[1][1]:.4f} ns")
        summary.write(f"{session}\tclock_arrival\t\t\t\t{largest[0]:+.4f}\t\n")
        summary.write(f"{session}\tinsertion\t{figures[0][0]:.4f}\t{figures[1][0]:.4f}\t{figures[1][0] - figures[0][0]:+.4f}\t\t\n")
        summary.write(f"{session}\tskew\t{figures[0][1]:.4f}\t{figures[1][1]:.4f}\t{figures[1][1] - figures[0][1]:+.4f}\t\t\n")
    summary.close()

    print(f"FILL setup_delta_ns={deltas[VERDICT_SETUP, 'setup']:+.4f} hold_delta_ns={deltas[VERDICT_HOLD, 'hold']:+.4f}")


main()
