#!/usr/bin/env python3
"""Top floorplan and scan check"""

import re
import sys
from collections import defaultdict
from pathlib import Path

# Bounds that the flow must keep
CHANNEL_MAX = 12.0
SPINE_MIN = 36.0
ROW_UTILIZATION_MAX = 0.60
REGION_UTILIZATION_MAX = 0.85
SLICE_CHAINS = 3


def spare_prefix():
    text = (Path(__file__).resolve().parent / "spare_settings.tcl").read_text()
    return re.search(r"^set spare_prefix (\S+)", text, re.M).group(1)


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{([^}]*)\}|(\S+))", text, re.M):
        settings[name] = braced.split() if braced else plain
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = [item.strip() for item in match.group(1).split(";")] if match else []
    return found


def main(def_path, settings_path, chains_path, *lef_paths):
    settings = read_settings(settings_path)
    sizes = read_sizes(lef_paths)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    parts = sections(text)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)

    # Slices: two rows of three, the north row mirrored about the x axis
    slice_master = settings["slice_master"]
    slices = {}
    for name, place in components.items():
        match = re.search(r"\[(\d+)\\?\]", name)
        if place[0] == slice_master and match:
            slices[int(match.group(1))] = place
    check(sorted(slices) == list(range(6)), f"slices {sorted(slices)}")
    if sorted(slices) != list(range(6)):
        print(f"FAIL: {len(failures)} of the floorplan and scan targets missed")
        return 1
    width, height = sizes[slice_master]
    mid = (y0 + y1) / 2
    for index, (master, x, y, orientation) in sorted(slices.items()):
        north = index < 3
        wanted = "FS" if north else "N"
        check((y > mid) == north and orientation == wanted,
              f"slice {index} in the {'north' if y > mid else 'south'} row, orientation {orientation}")
    for row in ((0, 1, 2), (3, 4, 5)):
        xs = [slices[index][1] for index in row]
        check(xs == sorted(xs), f"slices {row} from west to east")
    columns = sorted({round(slices[index][1], 3) for index in range(6)})
    check(len(columns) == 3 and all(round(slices[index][1], 3) == round(slices[index + 3][1], 3) for index in range(3)),
          "each pair shares a column")

    # Outline: channels, spine and port regions
    channels = [columns[index + 1] - columns[index] - width for index in range(len(columns) - 1)]
    check(all(0 < channel <= CHANNEL_MAX for channel in channels), f"channels {', '.join(f'{c:.2f}' for c in channels)} um")
    south_top = max(y for _, x, y, _ in slices.values() if y < mid) + height
    north_bottom = min(y for _, x, y, _ in slices.values() if y > mid)
    spine = north_bottom - south_top
    check(spine >= SPINE_MIN - 0.3, f"spine {spine:.2f} um")
    west = columns[0] - x0
    east = x1 - columns[-1] - width
    check(west >= float(settings["west_region"]) - 0.5 and east >= float(settings["east_region"]) - 0.5,
          f"port regions west {west:.2f} um, east {east:.2f} um")
    print(f"info  die {x1 - x0:.2f} x {y1 - y0:.2f} um")

    # Keep-outs: no cell but taps over the rows of slices, their channels or
    # the margins behind them. Before legalization a cell is a point, so
    # only its centre is held to them.
    north_low = min(y for _, x, y, _ in slices.values() if y > mid)
    south_high = max(y for _, x, y, _ in slices.values() if y < mid) + height
    blocked = [(columns[0], north_low, columns[-1] + width, y1), (columns[0], y0, columns[-1] + width, south_high)]
    row_height = 0.27
    legal = all(abs(y / row_height - round(y / row_height)) < 0.01
                for master, x, y, _ in components.values() if master != slice_master)
    intruders = []
    for name, (master, x, y, orientation) in components.items():
        if master == slice_master or master == settings["tap_master"] or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if not legal:
            x, y, cell_width, cell_height = x + cell_width / 2, y + cell_height / 2, 0.0, 0.0
        for left, bottom, right, top in blocked:
            if x < right and left < x + cell_width and y < top and bottom < y + cell_height:
                intruders.append(name)
    check(not intruders, f"{len(intruders)} {'cells' if legal else 'cell centres'} over the slice rows and channels {intruders[:3]}")

    # Utilization of the rows, over all and by region
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    def region(x, y):
        if x < columns[0]:
            return "west"
        if x > columns[-1] + width:
            return "east"
        if south_top < y < north_bottom:
            return "spine"
        return "channels"

    row_area, cell_area = defaultdict(float), defaultdict(float)
    for x, y, length in rows:
        row_area[region(x + length / 2, y + row_height / 2)] += length * row_height
    for name, (master, x, y, orientation) in components.items():
        if master == slice_master or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        cell_area[region(x + cell_width / 2, y + cell_height / 2)] += cell_width * cell_height
    total = sum(cell_area.values()) / max(sum(row_area.values()), 1e-9)
    check(total <= ROW_UTILIZATION_MAX, f"row utilization {100 * total:.1f}%, taps included")
    for name in ("west", "spine", "east"):
        share = cell_area[name] / max(row_area[name], 1e-9)
        check(share <= REGION_UTILIZATION_MAX, f"{name} utilization {100 * share:.1f}%")

    # The channels are kept plain, with no rows and no cells
    check(row_area["channels"] == 0 and cell_area["channels"] == 0,
          f"channels hold {row_area['channels']:.1f} um2 of rows and {cell_area['channels']:.1f} um2 of cells")

    # Pins: ingress west, egress east, the rest north, none south
    pins = {}
    for item in parts["PINS"]:
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item, re.S)
        if match and "+ USE SIGNAL" in item:
            pins[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, (layer, x, y) in pins.items():
        side = min((abs(x - x0), "west"), (abs(x1 - x), "east"), (abs(y1 - y), "north"), (abs(y - y0), "south"))[1]
        sides[side].append(name)
    check(all(name.startswith("ing") for name in sides["west"]) and len(sides["west"]) == 774,
          f"{len(sides['west'])} ingress pins on the west edge")
    check(all(name.startswith("egr") for name in sides["east"]) and len(sides["east"]) == 774,
          f"{len(sides['east'])} egress pins on the east edge")
    check(not any(name.startswith(("ing", "egr")) for name in sides["north"]) and not sides["south"],
          f"{len(sides['north'])} pins on the north edge, {len(sides['south'])} on the south")
    check(all(pins[name][0] == settings["edge_pin_layer"] for name in sides["west"] + sides["east"]) and
          all(pins[name][0] == settings["north_pin_layer"] for name in sides["north"]),
          f"pins on {settings['edge_pin_layer']} west and east, {settings['north_pin_layer']} north")

    # Routing layers: signals to M7, supplies fed from M9
    check(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7",
          f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    supply_layers = {match.group(1): set(re.findall(r"\+ LAYER (\S+)", item))
                     for item in parts["PINS"] for match in [re.match(r"- (VDD|VSS) ", item)] if match}
    check(set(supply_layers) == {"VDD", "VSS"} and all(layers == {"M9"} for layers in supply_layers.values()),
          f"supply pins on M9 {supply_layers}")

    # Scan: nets, flops and the clock domains. The spare flops stand outside
    # the chains.
    prefix = spare_prefix()
    spares = {name for name, (master, *_) in components.items()
              if name.startswith(prefix) and re.match(r"(SDF|DFF|DHL|DLL)", master)}
    print(f"info  {len(spares)} spare flops left out of the scan targets")
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF") and name not in spares}
    buffers = {name for name, (master, *_) in components.items()
               if re.match(r"(BUF|HB)", master) and not name.startswith(prefix)}
    gates = {name for name, (master, *_) in components.items() if master.startswith("ICG")}
    syncs = {name for name in components if re.search(" ".join(settings["sync_pattern"]), name.replace("\\", ""))}
    check(len(syncs) == 10 and not syncs & flops, f"{len(syncs)} synchronizer flops, none a scan flop")
    outputs = {"QN", "Y", "GCLK"}
    slice_names = {name for name, place in components.items() if place[0] == slice_master}
    driver, readers, port_net, net_of = {}, defaultdict(list), {}, {}
    for item in parts["NETS"]:
        match = re.match(r"- (\S+)", item)
        if not match:
            continue
        net = match.group(1)
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]):
            net_of[(owner, pin)] = net
            if owner == "PIN":
                port_net[pin] = net
            elif pin in outputs or (owner in slice_names and pin.startswith("scan_out")):
                driver[(owner, pin)] = net
            else:
                readers[net].append((owner, pin))

    def follow(net, pin_name, owners):
        """Readers of pin_name among owners, through buffers"""
        found, tree = [], [net]
        while tree:
            here = tree.pop()
            for owner, pin in readers[here]:
                if pin == pin_name and owner in owners:
                    found.append(owner)
                elif owner in buffers and pin == "A" and (owner, "Y") in driver:
                    tree.append(driver[(owner, "Y")])
        return found

    port_of = {net: port for port, net in port_net.items()}
    source_of = {net: owner for (owner, pin), net in driver.items()}

    def domain(flop):
        """Clock port of a flop, through clock gates and buffers"""
        net = net_of.get((flop, "CLK"))
        for _ in range(100):
            if net in port_of:
                return port_of[net]
            source = source_of.get(net)
            if source is None:
                return None
            net = net_of.get((source, "CLK") if source in gates else (source, "A"))
        return None

    clock_of = {}
    for flop in flops:
        clock_of[flop] = domain(flop)

    def thread(net, target):
        """Flops threaded from net to the port target"""
        chain, seen = [], set()
        while True:
            following = follow(net, "SI", flops)
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            chain.append(following[0])
            net = driver.get((following[0], "QN"))
            if net is None:
                break
        ends = net is not None and port_net.get(target) in reachable(net)
        return chain, ends

    def reachable(net):
        found, tree = set(), [net]
        while tree:
            here = tree.pop()
            found.add(here)
            for owner, pin in readers[here]:
                if owner in buffers and pin == "A" and (owner, "Y") in driver:
                    tree.append(driver[(owner, "Y")])
        return found

    slice_lengths = {int(index): int(count) for index, count in re.findall(r"^chain (\d+): (\d+) flops", open(chains_path).read(), re.M)}
    names = {index: next(name for name, place in components.items() if place == slices[index]) for index in slices}
    lengths, stitched = [], set()
    for chain in range(8):
        row = (0, 1, 2) if chain < 4 else (3, 4, 5)
        local = chain % 4
        entry = follow(port_net.get(f"scan_in[{chain}]"), f"scan_in[{local}]", {names[row[0]]})
        links = [follow(driver.get((names[row[step]], f"scan_out[{local}]")), f"scan_in[{local}]", {names[row[step + 1]]})
                 for step in range(2)]
        check(entry and all(links), f"chain {chain}: scan_in[{chain}] threads slice chain {local} of slices {row}")
        segment, ends = thread(driver.get((names[row[2]], f"scan_out[{local}]")), f"scan_out[{chain}]")
        clocks = {clock_of[flop] for flop in segment}
        length = SLICE_CHAINS * slice_lengths.get(local, 0) + len(segment)
        check(ends and clocks == {"clk"} and not set(segment) & stitched,
              f"chain {chain}: {length} flops, {len(segment)} of the top's on {sorted(map(str, clocks))}, "
              f"{'ends' if ends else 'does not end'} at scan_out[{chain}]")
        stitched |= set(segment)
        lengths.append(length)
    segment, ends = thread(port_net.get("scan_in[8]"), "scan_out[8]")
    clocks = {clock_of[flop] for flop in segment}
    check(ends and clocks == {"pclk"} and segment, f"chain 8: {len(segment)} flops on {sorted(map(str, clocks))}, "
          f"{'ends' if ends else 'does not end'} at scan_out[8]")
    stitched |= set(segment)
    check(len(stitched) == len(flops), f"{len(stitched)} of {len(flops)} scan flops in the chains")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check(spread <= float(settings["scan_balance"]), f"core chains balanced within {100 * spread:.2f}%")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print("usage: check_top_floorplan.py PLACED.def SETTINGS.tcl SLICE_CHAINS.rpt LEF...")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
