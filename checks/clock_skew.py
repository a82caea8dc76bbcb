#!/usr/bin/env python3
"""Clock skew within the slices and across their boundary"""

import re
import sys
from collections import defaultdict

from scan_chains import SLICE_MODULE, modules, read_module

SLICE_TARGET_PS = 80.0
BOUNDARY_TARGET_PS = 100.0
REGISTER = re.compile(r"^SDF")
STOPS = re.compile(r"^(SDF|DFF|ICG|fakeram)")
NOT_DATA = {"clk", "scan_en"}


def read_outputs(path):
    """Output pins of every cell model"""
    outputs = {}
    for name, body in modules(open(path).read()).items():
        outputs[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
    return outputs


class Graph:
    """Drivers and readers of the nets of one module"""

    def __init__(self, body, outputs):
        self.instances, alias, self.widths = read_module(body)
        self.driver, self.readers = {}, defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell == SLICE_MODULE or base in outputs.get(cell, ()):
                    if cell != SLICE_MODULE:
                        self.driver[net] = name
                else:
                    self.readers[net].append(name)
        for target, source in alias.items():
            self.driver.setdefault(target, "=" + source)
        self.outputs = outputs

    def cone(self, net, forward):
        """Registers reached from net through logic, forward or backward"""
        found, frontier, seen = set(), [net], set()
        while frontier:
            here = frontier.pop()
            if here in seen:
                continue
            seen.add(here)
            if forward:
                owners = self.readers.get(here, [])
            else:
                source = self.driver.get(here)
                if source and source.startswith("="):
                    frontier.append(source[1:])
                    continue
                owners = [source] if source else []
            for owner in owners:
                cell, pins = self.instances[owner]
                if STOPS.match(cell):
                    if REGISTER.match(cell):
                        found.add(owner.lstrip("\\"))
                    continue
                for pin, next_net in pins.items():
                    is_output = pin in self.outputs.get(cell, ())
                    if is_output == forward:
                        frontier.append(next_net)
        return found


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        name, value = line.split()
        arrivals[name] = float(value)
    return arrivals


def main(cells_path, slice_path, top_path, *arrival_paths):
    outputs = read_outputs(cells_path)
    slice_body = modules(open(slice_path).read())[SLICE_MODULE]
    slice_graph = Graph(slice_body, outputs)
    top_graph = Graph(modules(open(top_path).read())["seq_top"], outputs)
    slice_outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", slice_body, re.M))

    # Register sets on both sides of every data pin of the slice
    print("tracing the register cones of every slice pin")
    crossings = []
    slices = {name: pins for name, (cell, pins) in top_graph.instances.items() if cell == SLICE_MODULE}
    inner = {}
    for name, pins in sorted(slices.items()):
        prefix = name.lstrip("\\") + "/"
        for pin, net in pins.items():
            base = pin.split("[")[0]
            scalar = slice_graph.widths.get(base) is None
            if base in NOT_DATA or scalar == ("[" in pin):
                continue
            is_output = base in slice_outputs
            if pin not in inner:
                inner[pin] = slice_graph.cone(pin, forward=not is_output)
            outside = top_graph.cone(net, forward=is_output)
            inside = {prefix + register for register in inner[pin]}
            if outside and inside:
                crossings.append((f"{prefix}{pin}", (inside, outside) if is_output else (outside, inside)))
    print(f"{len(crossings)} slice pins with registers on both sides")
    if not crossings:
        print("CLOCK SKEW FAIL: no register path crosses a slice pin")
        return 1

    failures = []
    worst_slice, worst_boundary = 0.0, 0.0
    for path in arrival_paths:
        session = path.rsplit("/", 1)[-1].replace(".arrivals", "")
        arrivals = read_arrivals(path)

        # Spread of register clock arrivals within each slice
        for name in sorted(slices):
            prefix = name.lstrip("\\") + "/"
            values = [value for register, value in arrivals.items() if register.startswith(prefix)]
            if not values:
                failures.append(f"{session}: no clock arrivals in {prefix}")
                continue
            skew = max(values) - min(values)
            worst_slice = max(worst_slice, skew)
            print(f"{session} {prefix[:-1]}: {len(values)} registers, skew {skew:.1f} ps")
            if skew > SLICE_TARGET_PS:
                failures.append(f"{session} {prefix[:-1]} skew {skew:.1f} ps")

        # Launch against capture arrival on every path through a slice pin
        session_worst, where, missing = 0.0, "", 0
        for pin, (launch, capture) in crossings:
            launch_values = [arrivals[name] for name in launch if name in arrivals]
            capture_values = [arrivals[name] for name in capture if name in arrivals]
            missing += len(launch) + len(capture) - len(launch_values) - len(capture_values)
            if not launch_values or not capture_values:
                continue
            skew = max(max(launch_values) - min(capture_values), max(capture_values) - min(launch_values))
            if skew > session_worst:
                session_worst = skew
                where = (f"{pin}, launch {min(launch_values):.1f} to {max(launch_values):.1f} ps, "
                         f"capture {min(capture_values):.1f} to {max(capture_values):.1f} ps")
        if missing:
            failures.append(f"{session}: {missing} registers of the cones have no clock arrival")
        print(f"{session} boundary: skew {session_worst:.1f} ps at {where}")
        worst_boundary = max(worst_boundary, session_worst)
        if session_worst > BOUNDARY_TARGET_PS:
            failures.append(f"{session} boundary skew {session_worst:.1f} ps")

    for failure in failures:
        print(f"missed: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CLOCK SKEW {verdict}: within a slice {worst_slice:.1f} ps (target {SLICE_TARGET_PS:.0f}), "
          f"top to slice {worst_boundary:.1f} ps (target {BOUNDARY_TARGET_PS:.0f}), {len(arrival_paths)} sessions")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print("usage: clock_skew.py CELLS.v SLICE.v TOP.v SESSION.arrivals...")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
