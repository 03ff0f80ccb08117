#!/usr/bin/env python3
"""The tile's slow timing view against the core period: its clock pin's minimum period must leave a margin.

The top's sign-off checks the tile's clock pins against the minimum period in this view, which counts the tile's
worst internal path without credit for the clock path that launch and capture share, so the view is judged
itself, not only the tile's own timing.

    check_view_period.py VIEW.lib --period-ps 625 --margin-ps 10
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    args = parser.parse_args()
    try:
        text = open(args.view).read()
    except OSError as error:
        print(f"FAIL view-period: {error}")
        return 1
    values = []
    for match in re.finditer(r"timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        values += [float(value) for value in re.findall(r'values\("([-0-9.eE+]+)"\)', match.group(1))]
    if not values:
        print(f"FAIL view-period: no minimum_period in {args.view}")
        return 1
    worst = max(values)
    limit = args.period_ps - args.margin_ps
    verdict = "PASS" if worst <= limit else "FAIL"
    print(f"{verdict} view-period: {args.view} gives a minimum period of {worst:.1f} ps, limit {limit:.1f} ps "
          f"({args.period_ps:.1f} ps less {args.margin_ps:.1f} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
