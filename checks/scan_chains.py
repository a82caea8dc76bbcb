#!/usr/bin/env python3
"""Scan chain tracer"""

import re
import sys
from collections import defaultdict
from pathlib import Path

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP_CELLS = re.compile(r"^SDFH")
ANY_FLOP = re.compile(r"^(SDF|DFF)")
SLICE_MODULE = "seq_slice"
SPARE_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "spare_settings.tcl"
SPARE_PREFIX = re.search(r"^set spare_prefix (\S+)", SPARE_SETTINGS.read_text(), re.M).group(1)


def scan_flops(netlist):
    """Scan flops of a module and the spare flops that stand outside its chains"""
    flops = spares = 0
    for name, (cell, _) in netlist.instances.items():
        if name.lstrip("\\").startswith(SPARE_PREFIX) and ANY_FLOP.match(cell):
            spares += 1
        elif FLOP_CELLS.match(cell):
            flops += 1
    return flops, spares


def modules(text):
    """Body of every module in a netlist, by name"""
    text = re.sub(r"//[^\n]*", "", text)
    return {name: body for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S)}


def tokens(expression):
    """Nets of a connection, most significant bit first"""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in split_top(expression[1:-1]) for net in tokens(part)]
    return [expression.replace(" ", "")] if expression else []


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def read_module(body):
    """Instances with their pin nets, net aliases, and bus widths of the ports"""
    instances, alias, widths = {}, {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        port = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if port:
            widths[port.group(4)] = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
            continue
        if statement.startswith(("wire", "input", "output", "inout")):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            alias[assign.group(1).replace(" ", "")] = assign.group(2).replace(" ", "")
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = tokens(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        instances[name] = (cell, pins)
    return instances, alias, widths


class Netlist:
    """One module's connectivity: the driver and readers of every net"""

    def __init__(self, body):
        self.instances, alias, self.widths = read_module(body)
        self.readers = defaultdict(list)
        self.driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driven[(name, pin)] = net
                else:
                    self.readers[net].append((name, pin))
        for target, source in alias.items():
            self.readers[source].append(("assign", target))

    @staticmethod
    def is_output(cell, pin):
        if cell == SLICE_MODULE:
            return pin.startswith(("scan_out", "ins_credit", "rel_valid", "rel_data", "rtq_valid", "rtq_data", "evt_"))
        return pin in ("Y", "QN", "GCLK", "rd_out") or pin.startswith("rd_out")

    def follow(self, net):
        """Scan inputs and ports reached from net through buffers and inverters, with the inversion of each"""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            here, inversion = frontier.pop()
            if here in seen:
                continue
            seen.add(here)
            for owner, pin in self.readers.get(here, []):
                if owner == "assign":
                    found.append(("port", pin, inversion))
                    frontier.append((pin, inversion))
                    continue
                cell = self.instances[owner][0]
                if PASS_CELLS.match(cell) and pin == "A":
                    frontier.append((self.driven[(owner, "Y")], inversion ^ bool(INVERTING.match(cell))))
                elif FLOP_CELLS.match(cell) and pin == "SI":
                    found.append((owner, pin, inversion))
                elif cell == SLICE_MODULE and pin.startswith("scan_in"):
                    found.append((owner, pin, inversion))
            found.append(("port", here, inversion))
        return found


def trace(netlist, chain, slices):
    """Length and inversion of one chain from scan_in[chain] to scan_out[chain]"""
    net, length, inversion, stages = f"scan_in[{chain}]", 0, 0, []
    target = f"scan_out[{chain}]"
    for _ in range(1000000):
        reached = netlist.follow(net)
        ends = [step for step in reached if step[0] == "port" and step[1] == target]
        nexts = [step for step in reached if step[0] != "port"]
        if ends and not nexts:
            return length, (inversion + ends[0][2]) % 2, stages
        if len(nexts) != 1:
            raise ValueError(f"chain {chain} splits or stops after {length} flops at net {net}: {nexts[:4]}")
        owner, pin, step_inversion = nexts[0]
        inversion += step_inversion
        cell = netlist.instances[owner][0]
        if cell == SLICE_MODULE:
            local = int(re.search(r"\[(\d+)\]", pin).group(1))
            slice_length, slice_inversion = slices[local]
            length += slice_length
            inversion += slice_inversion
            stages.append((owner, local))
            net = netlist.driven[(owner, f"scan_out[{local}]")]
        else:
            length += 1
            inversion += 1
            net = netlist.driven[(owner, "QN")]
    raise ValueError(f"chain {chain} does not end")


def main(slice_path, top_path=None, out_path=None):
    found = modules(open(slice_path).read())
    if SLICE_MODULE not in found:
        print(f"scan chains: FAIL, no module {SLICE_MODULE} in {slice_path}")
        return 1
    slice_netlist = Netlist(found[SLICE_MODULE])
    slice_count = slice_netlist.widths["scan_in"][0] + 1
    slices, lines, failures = {}, [], 0
    for chain in range(slice_count):
        try:
            length, inversion, _ = trace(slice_netlist, chain, {})
        except (KeyError, ValueError) as error:
            print(f"slice chain {chain}: FAIL, {error}")
            failures += 1
            continue
        slices[chain] = (length, inversion)
        print(f"slice chain {chain}: {length} flops, {'inverting' if inversion else 'not inverting'}")
        lines.append((chain, length, inversion))
    level = "slice"
    flops, spares = scan_flops(slice_netlist)
    stitched = sum(length for _, length, _ in lines)
    print(f"slice: {stitched} of {flops} scan flops in the chains, {spares} spare flops left out")
    failures += stitched != flops
    if top_path and not failures:
        level = "top"
        lines = []
        top_found = modules(open(top_path).read())
        top_netlist = Netlist(top_found["seq_top"])
        for chain in range(top_netlist.widths["scan_in"][0] + 1):
            try:
                length, inversion, stages = trace(top_netlist, chain, slices)
            except (KeyError, ValueError) as error:
                print(f"top chain {chain}: FAIL, {error}")
                failures += 1
                continue
            through = ", ".join(f"{owner.lstrip(chr(92))} chain {local}" for owner, local in stages)
            print(f"top chain {chain}: {length} flops, {'inverting' if inversion else 'not inverting'}"
                  f"{', through ' + through if through else ''}")
            lines.append((chain, length, inversion))
        slices_placed = sum(1 for cell, _ in top_netlist.instances.values() if cell == SLICE_MODULE)
        top_flops, top_spares = scan_flops(top_netlist)
        flops = slices_placed * stitched + top_flops
        top_stitched = sum(length for _, length, _ in lines)
        print(f"top: {top_stitched} of {flops} scan flops in the chains, {slices_placed} slices, "
              f"{top_spares + slices_placed * spares} spare flops left out ({top_spares} of the top's own)")
        failures += top_stitched != flops

    # Write the chain table for the testbench
    if out_path:
        with open(out_path, "w") as out:
            out.write(f"localparam int CHAINS = {len(lines)};\n")
            out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in lines) + "};\n")
            out.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(inversion) for _, _, inversion in lines) + "};\n")
    print(f"{level} chains traced: {'FAIL' if failures else 'pass'}, {len(lines)} chains, {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: scan_chains.py SLICE.v [TOP.v] [TABLE.svh]")
        sys.exit(2)
    arguments = sys.argv[1:]
    table = arguments.pop() if arguments[-1].endswith(".svh") else None
    sys.exit(main(arguments[0], arguments[1] if len(arguments) > 1 else None, table))
