#!/usr/bin/env python3
"""Cell mix and outline of a final layout"""

import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.25
HOLD_AREA_SHARE_MAX = 0.10

# The slice outline is sized at 50% utilization from the synthesized cells,
# and the clock tree, port buffers and hold repair add up to ten points
# after the outline is fixed, so the final layout may stand between 45% and
# 60%. The height is a whole number of rows, chosen so that the lower banks
# mirror the upper ones, which moves the aspect ratio by up to 0.05 from 1.4.
UTILIZATION = (0.45, 0.60)
ASPECT = (1.35, 1.45)

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD_BUFFER = re.compile(r"^hold(_eco)?\d+$")
CHANNEL_MAX = 12.0
SLICE_MASTER = "seq_slice"
SPARE_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "spare_settings.tcl"
SPARE_PREFIX = re.search(r"^set spare_prefix (\S+)", SPARE_SETTINGS.read_text(), re.M).group(1)


def read_sizes(paths, kind):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(rf"^{kind} (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main(level, def_path, *lef_paths):
    sizes = read_sizes(lef_paths, "MACRO")
    sites = read_sizes(lef_paths, "SITE")
    print(f"reading {def_path}")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Count cells by kind, fillers, taps and blocks aside. Spares count as
    # cells, never as repair buffers.
    cells = slvt = spares = 0
    cell_area = hold_area = fixed_area = spare_area = 0.0
    unknown = set()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if SKIPPED.match(master) or not master.endswith(("_L", "_SL", "_R")):
            if not master.startswith("FILLER"):
                fixed_area += area
            continue
        cells += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt += 1
        if name.startswith(SPARE_PREFIX):
            spares += 1
            spare_area += area
        elif HOLD_BUFFER.match(name):
            hold_area += area
    check(not unknown, f"every master has a LEF size {sorted(unknown)[:3]}")
    check(cells > 0, f"{cells} cells, {cell_area:.1f} um2")
    if cells == 0:
        print(f"{level.upper()} LAYOUT TARGETS FAIL: no cells")
        return 1
    check(slvt / cells <= SLVT_SHARE_MAX, f"SLVT share {100 * slvt / cells:.1f}% of cells ({slvt}), at most {100 * SLVT_SHARE_MAX:.0f}%")
    check(hold_area / cell_area < HOLD_AREA_SHARE_MAX,
          f"hold buffers {100 * hold_area / cell_area:.1f}% of cell area ({hold_area:.1f} um2), under {100 * HOLD_AREA_SHARE_MAX:.0f}%")
    print(f"info  spares {100 * spares / cells:.2f}% of cells ({spares}), "
          f"{100 * spare_area / cell_area:.2f}% of cell area ({spare_area:.1f} um2)")

    # Outline and utilization of the slice's core, the extent of its rows
    if level == "slice":
        rows = [(site, int(x) / units, int(y) / units, int(count) * int(step) / units)
                for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        row_height = sites[rows[0][0]][1]
        left = min(x for site, x, y, length in rows)
        right = max(x + length for site, x, y, length in rows)
        bottom = min(y for site, x, y, length in rows)
        top = max(y for site, x, y, length in rows) + row_height
        width, height = right - left, top - bottom
        utilization = (cell_area + fixed_area) / (width * height)
        check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
              f"utilization {100 * utilization:.1f}% with banks and taps, within {100 * UTILIZATION[0]:.0f}% to {100 * UTILIZATION[1]:.0f}%")
        check(ASPECT[0] <= width / height <= ASPECT[1],
              f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, within {ASPECT[0]} to {ASPECT[1]}")

    # Signal pin sides, by the nearest edge of the die
    x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    sides = {}
    for item in pins.split(";"):
        match = re.search(r"- (\S+) .*?\+ USE SIGNAL.*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item, re.S)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            sides[match.group(1)] = min((x - x0, "west"), (x1 - x, "east"), (y1 - y, "north"), (y - y0, "south"))[1]
    if level == "slice":
        wanted = {name: "north" for name in sides}
    else:
        wanted = {name: "west" if name.startswith("ing") else "east" if name.startswith("egr") else "north" for name in sides}
    wrong = sorted(name for name in sides if sides[name] != wanted[name])
    counts = {side: sum(1 for name in sides if sides[name] == side) for side in ("west", "east", "north", "south")}
    check(bool(sides) and not wrong, f"{len(sides)} signal pins by side {counts}, {len(wrong)} on the wrong side {wrong[:3]}")

    # Plain channels between the slices of each row
    if level == "top":
        width = sizes[SLICE_MASTER][0]
        places = [(float(x) / units, float(y) / units)
                  for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section, re.M)
                  if master == SLICE_MASTER]
        channels = []
        for row in sorted({y for x, y in places}):
            columns = sorted(x for x, y in places if y == row)
            channels += [right - left - width for left, right in zip(columns, columns[1:])]
        check(len(places) == 6 and len(channels) == 4 and all(0 < channel <= CHANNEL_MAX for channel in channels),
              f"{len(places)} slices, channels {', '.join(f'{channel:.2f}' for channel in channels)} um, at most {CHANNEL_MAX:.0f} um")

    verdict = "FAIL" if failures else "PASS"
    print(f"{level.upper()} LAYOUT TARGETS {verdict}: SLVT {100 * slvt / cells:.1f}% of cells, "
          f"hold buffers {100 * hold_area / cell_area:.1f}% of cell area, {len(failures)} missed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in ("slice", "top"):
        print("usage: layout_targets.py slice|top FINAL.def LEF...")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
