#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_arrivals.py  Clock arrivals of two stages compared
# ----------------------------------------------------------------------------
"""Compare register clock arrivals written by flow/clock_arrivals.tcl.

usage: compare_arrivals.py REFERENCE LATER [LIMIT_PS]
Fails when a pin of one file is missing from the other or when any arrival
differs by more than LIMIT_PS (25 unless given).
"""

import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare_arrivals: {path}:{number}: unparsed line")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"compare_arrivals: {path} lists no clock pin")
    return arrivals


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    reference, later = read(sys.argv[1]), read(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 25.0

    missing = sorted(set(reference) ^ set(later))
    differences = sorted((later[pin] - reference[pin], pin) for pin in reference if pin in later)
    values = [difference for difference, _ in differences]
    print(f"compare_arrivals: {len(values)} clock pins, later minus reference: "
          f"mean {statistics.mean(values):.1f} ps, median {statistics.median(values):.1f} ps, "
          f"from {values[0]:.1f} to {values[-1]:.1f} ps")
    beyond = [(difference, pin) for difference, pin in differences if abs(difference) > limit]
    for difference, pin in sorted(beyond, key=lambda item: -abs(item[0]))[:10]:
        print(f"    {difference:8.1f} ps  {pin}")
    if missing:
        print(f"FAIL  arrivals  {len(missing)} pins in one file only, e.g. {missing[0]}")
    if beyond:
        print(f"FAIL  arrivals  {len(beyond)} of {len(values)} clock pins differ by more than {limit:.0f} ps")
    if missing or beyond:
        sys.exit(1)
    print(f"PASS  arrivals  every clock pin within {limit:.0f} ps")


if __name__ == "__main__":
    main()
