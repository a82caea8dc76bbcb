#!/usr/bin/env python3
"""Bump feed points of the top's sign-off configuration."""

import argparse
import re
import sys


def read_points(report):
    points = {"VDD": [], "VSS": []}
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in points:
                sys.exit(f"FAIL: {report}:{number}: cannot read '{line.rstrip()}'")
            net, layer, x, y = fields
            points[net].append((layer, float(x), float(y)))
    for net, found in points.items():
        if not found:
            sys.exit(f"FAIL: {report} has no bump points on {net}")
    return points


def sources_block(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        rows = [points[net][start:start + 3] for start in range(0, len(points[net]), 3)]
        for index, row in enumerate(rows):
            text = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in row)
            lines.append(f"  {text}{',' if index < len(rows) - 1 else ''}")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="bump points written by the power grid stage")
    parser.add_argument("config", help="sign-off configuration of the top")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    points = read_points(args.report)
    block = sources_block(points)
    with open(args.config) as file:
        text = file.read()

    # Replace both source lists, which follow the [power] header
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"FAIL: {args.config} holds {len(found)} pairs of source lists, expected one")
    count = {net: len(points[net]) // 3 for net in points}
    if found[0] == block:
        print(f"PASS: {args.config} lists the {count['VDD']} VDD and {count['VSS']} VSS bumps of {args.report}")
        return
    if args.check:
        sys.exit(f"FAIL: the bump points in {args.config} differ from {args.report}; run flow/top_bumps.py without --check")
    with open(args.config, "w") as file:
        file.write(pattern.sub(lambda match: block, text))
    print(f"wrote {count['VDD']} VDD and {count['VSS']} VSS bumps into {args.config}")


if __name__ == "__main__":
    main()
