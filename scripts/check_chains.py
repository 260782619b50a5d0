#!/usr/bin/env python3
# ===========================================================================
# check_chains.py : scan chain lengths and balance across the levels
# ===========================================================================

import sys

LONGEST = 700
SPREAD = 10.0


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"ERROR scan_balance: {error}")
        return 1

    lengths = {}
    problems = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[3].isdigit():
            print(f"ERROR scan_balance: line {number} of {path} is not a chain entry")
            return 1
        flops = fields[4].split()
        if len(flops) != int(fields[3]):
            problems.append(f"{fields[1]} lists {len(flops)} flops but counts {fields[3]}")
        if flops and ".meta" in flops[-1].split("/")[-1]:
            problems.append(f"{fields[1]} ends on a synchronizer's first stage {flops[-1]}")
        lengths[fields[1]] = len(flops)

    if not lengths:
        print(f"ERROR scan_balance: no chain in {path}")
        return 1

    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest
    if longest > LONGEST:
        problems.append(f"longest chain {longest} flops, limit {LONGEST}")
    if spread > SPREAD:
        problems.append(f"spread {spread:.1f}%, limit {SPREAD:.0f}%")

    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} scan_balance: {len(lengths)} chains, {sum(lengths.values())} flops, "
          f"{shortest} to {longest} flops (spread {spread:.1f}%)")
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/taa_top/scan_chains.tsv"))
