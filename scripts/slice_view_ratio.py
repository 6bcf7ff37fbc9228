#!/usr/bin/env python3
# ============================================================================
# slice_view_ratio.py : early to late output arrival ratios
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \(output\)\s+(\S+)\s+(\S+)\s+(\S+)")


def arrivals(section):
    """Arrival at each output of one report, its actual delay column."""
    found = {}
    for line in section.splitlines():
        match = ENDPOINT.match(line)
        if match:
            found[match.group(1)] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="CORNER=LOG pairs")
    args = parser.parse_args()

    rows = []
    failed = False
    for pair in args.logs:
        corner, log = pair.split("=", 1)
        path = Path(log)
        if not path.is_file():
            print(f"FAIL slice_view_ratio {corner}: {log} is missing")
            failed = True
            continue
        text = path.read_text()
        sections = re.split(r"^(early|late)$", text, flags=re.M)
        named = dict(zip(sections[1::2], sections[2::2]))
        if "early" not in named or "late" not in named:
            print(f"FAIL slice_view_ratio {corner}: no early or late report in {log}")
            failed = True
            continue
        early = arrivals(named["early"])
        late = arrivals(named["late"])
        common = [name for name in early if name in late and late[name] > 0]
        if not common:
            print(f"FAIL slice_view_ratio {corner}: no output in both reports of {log}")
            failed = True
            continue
        ratios = sorted(early[name] / late[name] for name in common)
        differences = sorted(late[name] - early[name] for name in common)
        rows.append((corner, len(common), ratios[0], ratios[-1], differences[0], differences[-1]))

    print(f"{'Corner':8s} {'Outputs':>8s} {'Ratio, range':>16s} {'Late minus early (ps)':>22s}")
    for corner, count, low, high, least, most in rows:
        print(f"{corner:8s} {count:8d} {low:7.3f} to {high:5.3f} {least:11.1f} to {most:5.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
