#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "spare_settings.tcl"
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_settings(path):
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{([^}]*)\}|(\S+))", path.read_text(), re.M):
        settings[name] = braced.strip() if braced else plain
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro, and the site width"""
    macros, site_width = {}, None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            pins = dict(re.findall(r"^\s*PIN (\S+).*?^\s*DIRECTION (\w+)", body, re.M | re.S))
            macros[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)
        for width in re.findall(r"^SITE \S+.*?^\s*SIZE ([\d.]+) BY", text, re.M | re.S):
            site_width = float(width)
    return macros, site_width


def read_def(path, wanted):
    """Components, and the connections of every net that touches a wanted instance"""
    units, components, nets = 1000, {}, {}
    section, net, pins = None, None, []
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section, item = "components", ""
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                item += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+)(.*)", item, re.S)
                item = ""
                if not match:
                    continue
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                components[name.replace("\\", "")] = (master, place and (int(place.group(2)) / units,
                                                                       int(place.group(3)) / units, place.group(4)))
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net, pins, routing = stripped.split()[1], [], False
            if net is None:
                continue
            if not stripped.startswith("+") and not routing:
                pins += [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", stripped)]
            else:
                routing = True
            if stripped.endswith(";"):
                if any(wanted(owner) for owner, pin in pins):
                    nets[net.replace("\\", "")] = pins
                net = None
    return components, nets


def read_used(path):
    """Used spares of a patch: each line an instance and PIN=NET for each pin that it connects"""
    used = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            used[words[0]] = dict(word.split("=", 1) for word in words[1:])
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a level's final DEF")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_path")
    parser.add_argument("clusters", help="the placement stage's cluster report")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--used", help="spares that a metal-only change connects, one line each")
    options = parser.parse_args()

    settings = read_settings(SETTINGS)
    prefix = settings["spare_prefix"]
    words = settings["spare_gates"].split()
    members = dict(zip(words[0::2], words[1::2]))
    members.update(tie_low=settings["spare_tie_low"], tie_high=settings["spare_tie_high"], flop=settings["spare_flop"])
    revision = re.compile(settings["revision_tie_pattern"].replace("\\\\?", ""))
    macros, site_width = read_lefs(options.lefs)
    used = read_used(options.used) if options.used else {}
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    def verdict(summary):
        print(f"SPARE CELLS {'FAIL' if failures else 'PASS'}: seq_{options.level}, {summary}"
              + (f", {len(failures)} missed" if failures else ""))
        return 1 if failures else 0

    print(f"reading {options.def_path}")
    components, nets = read_def(options.def_path,
                                lambda owner: owner.startswith(prefix) or revision.match(owner) is not None)
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    # Spares by cluster, each with the whole mix
    clusters = defaultdict(dict)
    strays = []
    for name, (master, place) in components.items():
        match = re.match(rf"^{re.escape(prefix)}(\d+)_(\w+)$", name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = name
        elif name.startswith(prefix):
            strays.append(name)
    spares = [name for cluster in clusters.values() for name in cluster.values()]
    check(bool(spares) and not strays, f"{len(spares)} spares in {len(clusters)} clusters, {len(strays)} with other names {strays[:3]}")
    if not spares:
        return verdict("no spare cells")
    unknown = sorted({components[name][0] for name in spares} - set(macros))
    check(not unknown, f"every spare master has a LEF view {unknown[:3]}")
    if unknown:
        return verdict("spare masters without LEF views")
    wrong_mix = [f"{index}: {sorted(set(members) ^ set(cluster))[:3]}" for index, cluster in sorted(clusters.items())
                 if set(cluster) != set(members)
                 or any(components[cluster[suffix]][0] != members[suffix] for suffix in cluster if suffix in members)]
    check(not wrong_mix, f"every cluster holds the mix of {len(members)} cells {wrong_mix[:3]}")
    unplaced = [name for name in spares if components[name][1] is None]
    check(not unplaced, f"every spare placed {unplaced[:3]}")

    # Ties, inputs and outputs, against the patch's list where there is one
    missing = sorted(set(used) - set(spares))
    check(not missing, f"{len(used)} spares listed as used, {len(missing)} of them not spares {missing[:3]}")
    tie_faults, input_faults, output_faults, patch_faults = [], [], [], []
    for index, cluster in sorted(clusters.items()):
        ties = {}
        for side, pin in (("low", "L"), ("high", "H")):
            tie = cluster.get(f"tie_{side}")
            ties[side] = net_of.get((tie, pin))
            if ties[side] != f"{prefix}{index}_{side}":
                tie_faults.append(f"{tie}/{pin} on {ties[side]}")
        for suffix, name in cluster.items():
            if suffix.startswith("tie_"):
                continue
            listed = used.get(name, {})
            for pin, direction in macros[components[name][0]][1].items():
                if direction not in ("INPUT", "OUTPUT") or pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((name, pin))
                if pin in listed:
                    if net != listed[pin]:
                        patch_faults.append(f"{name}/{pin} on {net}, listed on {listed[pin]}")
                elif direction == "INPUT":
                    allowed = (ties["low"], ties["high"]) if name in used else (ties["low"],)
                    if net is None or net not in allowed:
                        input_faults.append(f"{name}/{pin} on {net}")
                elif net is not None and len(nets[net]) > 1:
                    output_faults.append(f"{name}/{pin} drives {net}")
    check(not tie_faults, f"each cluster's ties drive its own {prefix}N_low and {prefix}N_high nets {tie_faults[:3]}")
    check(not input_faults, f"every unlisted input on its cluster's tie-low net {input_faults[:3]}")
    check(not output_faults, f"every unlisted output unconnected {output_faults[:3]}")
    if used:
        check(not patch_faults, f"every listed pin on its listed net {patch_faults[:3]}")

    # Counts by type and region
    for master, count in sorted(Counter(components[name][0] for name in spares).items()):
        print(f"info  {master:<24} {count:5d}")
    regions = {}
    for line in open(options.clusters):
        match = re.match(r"cluster (\d+) (\S+)", line)
        if match:
            regions[int(match.group(1))] = match.group(2)
    check(set(regions) == set(clusters), f"{len(regions)} clusters in {options.clusters}, {len(clusters)} in the layout")
    for region, count in sorted(Counter(regions.values()).items()):
        print(f"info  region {region}: {count} clusters")
    cells = spare_count = 0
    cell_area = spare_area = 0.0
    for name, (master, place) in components.items():
        if master not in macros or SKIPPED.match(master) or not master.endswith(("_L", "_SL", "_R")):
            continue
        width, height = macros[master][0]
        cells += 1
        cell_area += width * height
        if name.startswith(prefix):
            spare_count += 1
            spare_area += width * height
    share = f"{100 * spare_count / max(cells, 1):.2f}% of {cells} cells, {100 * spare_area / max(cell_area, 1e-9):.2f}% of cell area"
    print(f"info  spares {share} ({spare_area:.1f} um2)")

    # Revision code's tie cells side by side at the top
    if options.level == "top":
        bits = defaultdict(dict)
        for name, (master, place) in components.items():
            match = revision.match(name)
            if match:
                bits[int(match.group(1))][match.group(2)] = (master, place)
        for bit in range(int(settings["revision_bits"])):
            low, high = bits[bit].get("low"), bits[bit].get("high")
            if not (low and high and low[1] and high[1]):
                check(False, f"revision bit {bit}: both tie cells placed")
                continue
            (low_master, (low_x, low_y, _)), (high_master, (high_x, high_y, _)) = low, high
            left, right = sorted([(low_x, low_master), (high_x, high_master)])
            gap = right[0] - left[0] - macros[left[1]][0][0]
            check(low_master == settings["spare_tie_low"] and high_master == settings["spare_tie_high"]
                  and abs(low_y - high_y) < 1e-6 and -1e-6 <= gap <= int(settings["revision_gap_sites"]) * site_width + 1e-6,
                  f"revision bit {bit}: {low_master} and {high_master} in one row, {int(round(gap / site_width))} sites apart")

    mode = f"{len(used)} used as listed and the rest" if used else "every spare"
    return verdict(f"{len(clusters)} clusters, {len(spares)} spares ({share}), {mode} placed, tied and unused")


if __name__ == "__main__":
    sys.exit(main())
