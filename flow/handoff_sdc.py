#!/usr/bin/env python3
# Hand-off constraints

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
AT_MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"\{\*\}\$(\w+)")
CORNERS = ("ss", "tt", "ff")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def inline(path, keep_outside):
    """Lines of an SDC with the project's own sourced files written in."""
    if not path.is_file():
        fail(f"missing input: {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and match.group(1).startswith("sdc/"):
            lines.extend(inline(Path(match.group(1)), keep_outside))
        elif match and not keep_outside:
            # Drop the budget procedures, whose budgets are resolved below
            if match.group(1) != "/opt/signoff/sdc.tcl":
                fail(f"cannot write in {match.group(1)}")
            continue
        else:
            lines.append(line)
    return lines


def read_arrivals(files):
    """{clock: {corner: (mean_ps, register clock pin)}} from the timing sessions."""
    arrivals = {}
    for name in files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing input: {path}")
        for line in path.read_text().splitlines():
            corner, clock, mean, reference = line.split()
            arrivals.setdefault(clock, {})[corner] = (float(mean), reference)
    for clock, corners in arrivals.items():
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            fail(f"no mean arrival of {clock} at {' '.join(missing)}")
    return arrivals


def arrival_block(arrivals):
    block = [
        "",
        "# Clock arrival",
        "# The port budgets count from the clock arrival at the register nearest",
        "# the registers' mean arrival in the final layout, as in sign-off. That",
        "# register and the mean differ by corner: set ::sdc_corner to ss, tt or",
        "# ff before reading this file, or ss is taken. The final netlist must be",
        "# linked, and the timer must propagate the clocks.",
        "if {![info exists ::sdc_corner]} {",
        "  set ::sdc_corner ss",
        "}",
    ]
    for clock, corners in arrivals.items():
        block.append(f"# {clock} mean arrival: " + ", ".join(
            f"{corners[corner][0]:.1f} ps at {corner}" for corner in CORNERS))
        block.append(f"array set {clock}_references {{")
        for corner in CORNERS:
            block.append(f"  {corner} {{{corners[corner][1]}}}")
        block.append("}")
        block.append(f"set {clock}_reference [get_pins ${clock}_references($::sdc_corner)]")
    return block


def resolve(lines, arrivals):
    """Replace each budget placed by at_mean_arrival with its register."""
    clocks = {}
    resolved = []
    for line in lines:
        match = AT_MEAN.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"no mean arrival recorded for {clock}")
            clocks[variable] = clock
            continue

        def budget(found):
            variable = found.group(1)
            if variable not in clocks:
                fail(f"{variable} is used before its at_mean_arrival: {line.strip()}")
            clock = clocks[variable]
            return f"-clock {clock} -reference_pin ${clock}_reference"

        line = BUDGET.sub(budget, line)
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$", line):
            fail(f"left unresolved: {line.strip()}")
        resolved.append(line)
    return resolved


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--model", action="store_true",
                        help="for a timing model: keep the budget procedures, drop the driving cells")
    parser.add_argument("--arrivals", nargs="*", default=[],
                        help="figure files of the timing sessions, for the shipped file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Write the project's own files in
    lines = inline(args.sdc, keep_outside=args.model)

    # Keep the driving cells out of a timing model, which counts the clock
    # port's driving cell into every arc
    if args.model:
        lines = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    else:
        arrivals = read_arrivals(args.arrivals)
        lines = resolve(lines, arrivals)
        header = [f"# {args.title}"] if args.title else lines[:1]
        lines = header + arrival_block(arrivals) + lines[1:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
