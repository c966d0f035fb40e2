#!/usr/bin/env python3
"""Print the worst setup and hold paths of each mode and corner from a sign-off run's timing reports."""

import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            yield float(slack.group(1)), group.group(1), start.group(1), end.group(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_RUN_FOLDER COUNT")
    run, count = Path(sys.argv[1]), int(sys.argv[2])
    folders = sorted((run / "timing").glob("*/*"))
    if not folders:
        sys.exit(f"worst_paths: no timing reports under {run}")
    print(f"Worst paths of {run.name}, by mode and corner; slack in ns")
    for folder in folders:
        for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = folder / name
            if not report.exists():
                sys.exit(f"worst_paths: {report} is missing")
            found = sorted(paths(report))
            if not found:
                sys.exit(f"worst_paths: no path read from {report}")
            print(f"\n{folder.parent.name} {folder.name} {check}")
            for slack, group, start, end in found[:count]:
                print(f"  {slack:+8.3f}  {group:12s} {start} -> {end}")


main()
