#!/usr/bin/env python3
"""Appends the counterexample of a failed cut proof to the vectors file.

Usage: counterexample.py PROOF_LOG VECTORS

The vector lists the cut inputs that are 1; cones.py simulates every vector
of the file first, so the nets that the counterexample tells apart are no
longer taken as partners.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    ones = []
    seen = 0
    for line in open(sys.argv[1]):
        match = re.match(r"\s*\\in_i:(\S+)\s+-?\d+\s+\S+\s+([01]+)\s*$", line)
        if match:
            seen += 1
            if match.group(2) == "1":
                ones.append(match.group(1))
    if seen == 0:
        sys.exit(f"counterexample.py: no counterexample in {sys.argv[1]}")
    with open(sys.argv[2], "a") as stream:
        stream.write(" ".join(sorted(ones)) + "\n")
    print(f"counterexample: {seen} inputs, {len(ones)} at 1, added to {sys.argv[2]}")


if __name__ == "__main__":
    main()
