#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import re
import sys
from collections import defaultdict
from pathlib import Path

# Bounds that the flow must keep
UTILIZATION = (0.45, 0.60)
ASPECT = (1.35, 1.45)
BAND_SHARE = 1.0 / 3.0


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
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = [item.strip() for item in match.group(1).split(";")] if match else []
    return found


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main(def_path, settings_path, *lef_paths):
    settings = read_settings(settings_path)
    sizes = read_sizes(lef_paths)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    margin = float(settings["core_margin"])
    width, height, mid = x1 - x0 - 2 * margin, y1 - y0 - 2 * margin, (y0 + y1) / 2
    parts = sections(text)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Outline and utilization
    check(ASPECT[0] <= width / height <= ASPECT[1], f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values())
    check(UTILIZATION[0] <= used / (width * height) <= UTILIZATION[1],
          f"utilization {100 * used / (width * height):.1f}%, banks and taps included")

    # Banks: two stacks of two, pins towards the datapath column
    bank = settings["bank_master"]
    banks = {name: place for name, place in components.items() if place[0] == bank}
    check(len(banks) == 4, f"{len(banks)} banks")
    facing = {True: {"FN", "S"}, False: {"N", "FS"}}
    for name, (master, x, y, orientation) in sorted(banks.items()):
        bank_width, bank_height = sizes[master]
        west = x + bank_width / 2 < x0 + width / 2
        lower = y + bank_height / 2 < mid
        mirrored_x = orientation in ("FS", "S")
        check(orientation in facing[west] and mirrored_x == lower,
              f"bank {name} {'west' if west else 'east'} {'lower' if lower else 'upper'}, orientation {orientation}")
    stacks = defaultdict(int)
    for master, x, y, orientation in banks.values():
        stacks[round(x, 2)] += 1
    check(sorted(stacks.values()) == [2, 2], f"bank stacks {dict(stacks)}")

    # Halos: no standard cell within the halo of a bank. Before legalization
    # a cell is a point, so only its centre is held to the halo.
    halo = float(settings["bank_halo"]) - 0.001
    row_height = 0.27
    legal = all(abs((y - y0 - margin) / row_height - round((y - y0 - margin) / row_height)) < 0.01
                for master, x, y, _ in components.values() if master != bank)
    intruders = []
    for name, (master, x, y, orientation) in components.items():
        if master == bank:
            continue
        cell_width, cell_height = sizes[master] if legal else (0.0, 0.0)
        if not legal:
            x, y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        for bank_master, bx, by, _ in banks.values():
            bank_width, bank_height = sizes[bank_master]
            if x < bx + bank_width + halo and bx - halo < x + cell_width and y < by + bank_height + halo and by - halo < y + cell_height:
                intruders.append(name)
    check(not intruders, f"{len(intruders)} {'cells' if legal else 'cell centres'} inside the banks' halo of {settings['bank_halo']} um {intruders[:3]}")

    # Pins: all on the north edge, on the pin layer, in interface order
    pins = {}
    for item in parts["PINS"]:
        match = re.match(r"- (\S+) .*?\+ DIRECTION (\S+).*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item, re.S)
        if match and "+ USE SIGNAL" in item:
            pins[match.group(1)] = (match.group(3), int(match.group(4)) / units, int(match.group(5)) / units)
    layer = settings["pin_layer"]
    off_edge = [name for name, (pin_layer, x, y) in pins.items() if pin_layer != layer or abs(y - y1) > 1.0]
    check(not off_edge, f"{len(pins)} signal pins on the north edge on {layer} {off_edge[:3]}")
    rank = {name: index for index, name in enumerate(settings["pin_order"])}
    ordered = sorted(pins, key=lambda name: (rank.get(bit_key(name)[0], len(rank)), bit_key(name)[1]))
    check(set(bit_key(name)[0] for name in pins) <= set(rank) and [pins[name][1] for name in ordered] == sorted(pins[name][1] for name in ordered),
          "pins in interface order from west to east")

    # Routing layers and the M6 bands
    check(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M6",
          f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    check(not re.search(r"\b(M7|M8|M9|Pad)\b", text.split("SPECIALNETS")[-1].split("END SPECIALNETS")[0]) if "SPECIALNETS" in text else False,
          "no supply wire above M6")
    supply_layers = {match.group(1): set(re.findall(r"\+ LAYER (\S+)", item))
                     for item in parts["PINS"] for match in [re.match(r"- (VDD|VSS) ", item)] if match}
    check(set(supply_layers) == {"VDD", "VSS"} and all(layers == {"M6"} for layers in supply_layers.values()),
          f"supply pins on M6 {supply_layers}")
    start, count, step = (int(value) for value in re.search(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6", text).groups())
    tracks = [(start + index * step) / units for index in range(count)]
    bands = []
    for item in parts["BLOCKAGES"]:
        match = re.match(r"- LAYER (\S+).*?RECT \( \S+ (\S+) \) \( \S+ (\S+) \)", item, re.S)
        if match and match.group(1) == settings["band_layer"]:
            bands.append((int(match.group(2)) / units, int(match.group(3)) / units))
    blocked = sum(1 for track in tracks if any(low <= track <= high for low, high in bands))
    check(blocked >= BAND_SHARE * len(tracks) - 0.5, f"M6 tracks blocked: {blocked} of {len(tracks)}")
    mirrored = all(any(abs((2 * mid - high) - other_low) < 0.01 and abs((2 * mid - low) - other_high) < 0.01 for other_low, other_high in bands)
                   for low, high in bands)
    check(bool(bands) and mirrored, f"{len(bands)} M6 bands symmetric about mid-height")

    # Scan: every flop a scan flop, in balanced chains from scan_in to
    # scan_out, through buffers that repair may have added. The spare flops
    # stand outside the chains.
    prefix = spare_prefix()
    spares = {name for name, (master, *_) in components.items()
              if name.startswith(prefix) and re.match(r"(SDF|DFF|DHL|DLL)", master)}
    print(f"info  {len(spares)} spare flops left out of the scan targets")
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF") and name not in spares}
    buffers = {name for name, (master, *_) in components.items()
               if re.match(r"(BUF|HB|INV)", master) and not name.startswith(prefix)}
    plain = [name for name, (master, *_) in components.items() if re.match(r"(DFF|DHL|DLL)", master) and name not in spares]
    check(not plain, f"{len(plain)} flops without scan {plain[:3]}")
    driver, readers, port_net = {}, defaultdict(list), {}
    for item in parts["NETS"]:
        match = re.match(r"- (\S+)", item)
        if not match:
            continue
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]):
            if owner == "PIN":
                port_net[pin] = match.group(1)
            elif (pin == "QN" and owner in flops) or (pin == "Y" and owner in buffers):
                driver[owner] = match.group(1)
            else:
                readers[match.group(1)].append((owner, pin))
    def reaches(net, target):
        tree = [net]
        while tree:
            here = tree.pop()
            if here == target:
                return True
            tree += [driver[owner] for owner, pin in readers[here] if owner in buffers and owner in driver]
        return False

    lengths, seen = [], set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net, length = port_net.get(f"scan_in[{chain}]"), 0
        while net is not None:
            following, tree = [], [net]
            while tree:
                here = tree.pop()
                following += [owner for owner, pin in readers[here] if pin == "SI" and owner in flops]
                tree += [driver[owner] for owner, pin in readers[here] if owner in buffers and owner in driver]
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            length += 1
            net = driver.get(following[0])
        ends = net is not None and reaches(net, port_net.get(f"scan_out[{chain}]"))
        check(ends and length > 0, f"chain {chain}: {length} flops, {'ends' if ends else 'does not end'} at scan_out[{chain}]")
        lengths.append(length)
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops in the chains")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check(spread <= float(settings["scan_balance"]), f"chains balanced within {100 * spread:.1f}%")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("usage: check_slice.py PLACED.def SETTINGS.tcl LEF...")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
