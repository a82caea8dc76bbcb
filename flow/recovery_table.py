#!/usr/bin/env python3
"""Power and area recovery table of one build."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("seq_slice", "seq_top")
REVISIONS = ("A0", "B0")
A0_STAGES = ("7_cts", "8_repair", "9_global_route", "10_route", "11_final")
SLICES_PER_TOP = 6
CLASSES = ("scan", "functional", "loop", "other")
HOLD_NAME = re.compile(r"^hold(_eco)?\d+$")
LOOP_NAME = re.compile(r"^u_release\.(head_ready|slot_valid|expected|u_arbiter\.after_last)")


def fail(message):
    print(f"RECOVERY FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"cannot run, no {path}")
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if not row[next(iter(row))].startswith("#")]
    if not rows:
        fail(f"{path} is empty")
    return rows


def config(level, revision):
    return level if revision == "A0" else f"{level}_b0"


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, revision, quantity, value, unit, source):
        self.rows.append(dict(level=level, revision=revision, quantity=quantity,
                              value=value, unit=unit, source=source))

    def get(self, level, revision, quantity):
        for row in self.rows:
            if (row["level"], row["revision"], row["quantity"]) == (level, revision, quantity):
                return row["value"]
        return None


def stage_sets(data, level):
    """Instance names and cells of every stage database, A0's stages then B0's final."""
    stages = {}
    for stage in A0_STAGES:
        stages[stage] = read_tsv(data / f"{level}.{stage}.cells.tsv")
    stages["B0"] = read_tsv(data / f"{level}_b0.14_final.cells.tsv")
    return stages


def first_stage(stages):
    """Stage that placed each hold buffer, and the buffers that a later stage removed."""
    placed = {}
    removed = {}
    previous = set()
    for stage, rows in stages.items():
        names = {row["instance"] for row in rows if HOLD_NAME.match(row["instance"])}
        for name in names - previous:
            placed.setdefault(name, stage)
        if previous - names:
            removed[stage] = len(previous - names)
        previous = names
    return placed, removed


def added_by_pattern(stages):
    """Instances that each stage added, grouped by name pattern, to check the hold names."""
    report = {}
    previous = None
    for stage, rows in stages.items():
        cells = {row["instance"]: row["cell"] for row in rows}
        if previous is not None:
            groups = {}
            for name in set(cells) - set(previous):
                pattern = re.sub(r"\d+", "N", name.split(".")[-1])
                cell = re.sub(r"x\w+_ASAP7_75t_\w+$", "", cells[name])
                key = (pattern, cell)
                groups[key] = groups.get(key, 0) + 1
            report[stage] = sorted(groups.items(), key=lambda item: -item[1])
        previous = cells
    return report


def binding(data, name):
    """Corner, endpoint class and slack at which each hold buffer's path binds."""
    corners = {}
    for corner in ("SS", "FF"):
        corners[corner] = {row["buffer"]: row for row in read_tsv(data / f"{name}.hold_{corner}.tsv")}
    result = {}
    for buffer, slow in corners["SS"].items():
        fast = corners["FF"].get(buffer)
        if fast is None:
            fail(f"{buffer} has no FF timing")
        slacks = {corner: float(row["slack_through"]) if row["slack_through"] else float("inf")
                  for corner, row in (("SS", slow), ("FF", fast))}
        corner = min(slacks, key=slacks.get)
        row = corners[corner][buffer]
        result[buffer] = dict(corner=corner, slack=slacks[corner], endpoint=row["endpoint"],
                              endpoint_class=row["class"] or "other",
                              reached=set(slow["reached"].split(",")) | set(fast["reached"].split(",")))
    return result


def endpoint_unit(endpoint):
    """The unit of a binding endpoint: its first level of hierarchy, or the
    first two under a generate loop, without indices; 'ports' for a port."""
    if not endpoint:
        return "none"
    if "/" not in endpoint:
        return "ports"
    parts = re.sub(r"\[\d+\]", "", endpoint.rsplit("/", 1)[0]).split(".")
    if len(parts) == 1:
        return "level"
    if parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def power(build, level, revision, kinds):
    """Power by group from sign-off's instance table, with the macro power that sign-off adds."""
    name = config(level, revision)
    table = build / "signoff" / name / "power" / "instances.tsv"
    report = build / "signoff" / name / "report.json"
    if not report.is_file():
        fail(f"cannot run, no {report}")
    figures = json.loads(report.read_text())["figures"]
    groups = dict(clock=0.0, registers=0.0, combinational=0.0, banks=0.0, slices=0.0, leakage=0.0)
    macro_group = "banks" if level == "seq_slice" else "slices"
    macro_rows = 0.0
    hold = 0.0
    unknown = 0
    for row in read_tsv(table):
        kind = kinds.get(row["instance"])
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        if kind is None:
            if not row["cell"].startswith("FILLER"):
                unknown += 1
            kind = "filler"
        if kind == "macro":
            groups[macro_group] += internal + switching + leakage
            macro_rows += internal + switching + leakage
            continue
        groups["leakage"] += leakage
        if kind == "hold_buffer":
            hold += internal + switching + leakage
        if kind in ("clock_buffer", "clock_gate"):
            groups["clock"] += internal + switching
        elif kind == "register":
            groups["registers"] += internal + switching
        else:
            groups["combinational"] += internal + switching
    if unknown:
        fail(f"{unknown} rows of {table} are not in the database")

    # Sign-off adds each bank's full-load figure, and each slice's own run,
    # to the macro rows of the table, which hold only the Liberty power
    added = figures["macro_power_mw"] - macro_rows
    groups[macro_group] += added
    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"{name}: the groups add up to {total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    return groups, added, total, hold


def spread(rows, kinds, clock=None):
    values = [float(row["arrival"]) for row in rows
              if row["kind"] in kinds and (clock is None or row["clock"] == clock)]
    if not values:
        return None
    return min(values), max(values), max(values) - min(values), len(values)


def tabulate(build, data):
    table = Table()
    notes = []
    checks = []
    for level in LEVELS:
        stages = stage_sets(data, level)
        placed, removed = first_stage(stages)
        for stage, count in removed.items():
            notes.append(f"{level}: {count} hold buffers of the stage before are gone in {stage}")
        added = added_by_pattern(stages)
        for stage, groups in added.items():
            text = ", ".join(f"{pattern} {cell} {count}" for (pattern, cell), count in groups[:8])
            checks.append(f"{level} {stage} adds {sum(count for _, count in groups)}: {text}")
        for revision in REVISIONS:
            name = config(level, revision)
            final = "11_final" if revision == "A0" else "B0"
            rows = stages[final]
            final_db = f"{name}/{'11_final' if revision == 'A0' else '14_final'}.odb"
            kinds = {row["instance"]: row["kind"] for row in rows}
            area = {row["instance"]: float(row["area_um2"]) for row in rows}

            # Cells without fillers, taps and macros
            cells = [row for row in rows if row["kind"] not in ("filler", "tap", "macro")]
            cell_area = sum(area[row["instance"]] for row in cells)
            table.add(level, revision, "cells", len(cells), "", final_db)
            table.add(level, revision, "cell_area", cell_area, "um2", final_db)
            for kind, label in (("tap", "taps"), ("macro", "macros")):
                table.add(level, revision, label, sum(1 for row in rows if row["kind"] == kind), "", final_db)

            # Hold buffers by class, corner and stage
            holds = [row for row in rows if row["kind"] == "hold_buffer"]
            odd = [row["cell"] for row in holds if not row["cell"].startswith("BUF")]
            if odd:
                fail(f"{name}: hold buffer names on cells that are not buffers: {sorted(set(odd))}")
            bound = binding(data, f"{name}.final")
            if set(bound) != {row["instance"] for row in holds}:
                fail(f"{name}: the timed hold buffers are not those of the database")
            hold_area = sum(area[row["instance"]] for row in holds)
            source = f"{final_db}, signoff/{name}/parasitics/SS.spef and FF.spef"
            table.add(level, revision, "hold_buffers", len(holds), "", final_db)
            table.add(level, revision, "hold_area", hold_area, "um2", final_db)
            table.add(level, revision, "hold_area_share", 100 * hold_area / cell_area, "%", final_db)
            for group in CLASSES:
                members = [row for row in holds if bound[row["instance"]]["endpoint_class"] == group]
                table.add(level, revision, f"hold_{group}", len(members), "", source)
                table.add(level, revision, f"hold_{group}_area",
                          sum(area[row["instance"]] for row in members), "um2", source)
            units = {}
            for row in holds:
                unit = endpoint_unit(bound[row["instance"]]["endpoint"])
                units[unit] = units.get(unit, 0) + 1
            for unit, count in sorted(units.items(), key=lambda item: (-item[1], item[0])):
                table.add(level, revision, f"hold_unit_{unit}", count, "", source)
            for corner in ("SS", "FF"):
                members = [row for row in holds if bound[row["instance"]]["corner"] == corner]
                table.add(level, revision, f"hold_bound_{corner}", len(members), "", source)
                table.add(level, revision, f"hold_bound_{corner}_area",
                          sum(area[row["instance"]] for row in members), "um2", source)
            for stage in A0_STAGES[1:-1] + ("11_final", "B0"):
                if revision == "A0" and stage == "B0":
                    continue
                members = [row for row in holds if placed.get(row["instance"]) == stage]
                table.add(level, revision, f"hold_placed_{stage}", len(members), "",
                          f"{level} stage databases 7_cts to 11_final" + (", " + final_db if revision == "B0" else ""))
                table.add(level, revision, f"hold_placed_{stage}_area",
                          sum(area[row["instance"]] for row in members), "um2",
                          f"{level} stage databases" + (", " + final_db if revision == "B0" else ""))
            slacks = sorted(bound[row["instance"]]["slack"] for row in holds)
            if slacks:
                table.add(level, revision, "hold_slack_through_min", slacks[0], "ps", source)
                table.add(level, revision, "hold_slack_through_median", slacks[len(slacks) // 2], "ps", source)
            members = [row for row in holds if "loop" in bound[row["instance"]]["reached"]]
            table.add(level, revision, "hold_reaching_loop", len(members), "", source)
            loop_registers = sum(1 for row in rows if row["kind"] == "register" and LOOP_NAME.match(row["instance"]))
            table.add(level, revision, "loop_registers", loop_registers, "", final_db)

            # Clock tree
            for kind in ("clock_buffer", "clock_gate"):
                members = [row for row in rows if row["kind"] == kind]
                table.add(level, revision, f"{kind}s", len(members), "", final_db)
                table.add(level, revision, f"{kind}_area",
                          sum(area[row["instance"]] for row in members), "um2", final_db)

            # Power at TT on the workload
            groups, macro_added, total, hold_power = power(build, level, revision, kinds)
            source = f"signoff/{name}/power/instances.tsv, macro_power_mw of signoff/{name}/report.json"
            for group, value in groups.items():
                table.add(level, revision, f"power_{group}", value, "mW", source)
            table.add(level, revision, "power_hold_buffers", hold_power, "mW", source)
            table.add(level, revision, "power_macro_added", macro_added, "mW",
                      f"signoff/{name}/report.json")
            table.add(level, revision, "power_total", total, "mW", f"signoff/{name}/report.json")

            # Register clock arrival at SS
            arrivals = read_tsv(data / f"{name}.final.arrival_SS.tsv")
            source = f"{final_db}, signoff/{name}/parasitics/SS.spef"
            clocks = sorted({row["clock"] for row in arrivals if row["kind"] == "register"})
            for clock in clocks:
                registers = spread(arrivals, ("register",), clock)
                prefix = f"arrival_{clock or 'unclocked'}_registers"
                table.add(level, revision, prefix, registers[3], "", source)
                for label, value in zip(("min", "max", "spread"), registers[:3]):
                    table.add(level, revision, f"{prefix}_{label}", value, "ps", source)
            macros = spread(arrivals, ("macro",))
            if macros:
                prefix = "arrival_banks" if level == "seq_slice" else "arrival_slices"
                table.add(level, revision, prefix, macros[3], "", source)
                for label, value in zip(("min", "max", "spread"), macros[:3]):
                    table.add(level, revision, f"{prefix}_{label}", value, "ps", source)

    # Block: the top and six slices
    for revision in REVISIONS:
        for quantity in ("cells", "cell_area", "hold_buffers", "hold_area", "hold_scan", "hold_scan_area",
                         "hold_functional", "hold_functional_area", "hold_other", "hold_other_area", "clock_buffers",
                         "clock_buffer_area", "clock_gates", "clock_gate_area"):
            value = (table.get("seq_top", revision, quantity)
                     + SLICES_PER_TOP * table.get("seq_slice", revision, quantity))
            table.add("block", revision, quantity, value, "um2" if "area" in quantity else "",
                      f"seq_top + {SLICES_PER_TOP} x seq_slice")
        hold = table.get("block", revision, "hold_area")
        cells = table.get("block", revision, "cell_area")
        table.add("block", revision, "hold_area_share", 100 * hold / cells, "%",
                  f"seq_top + {SLICES_PER_TOP} x seq_slice")
        for group in ("clock", "registers", "combinational", "banks", "leakage"):
            value = (table.get("seq_top", revision, f"power_{group}")
                     + SLICES_PER_TOP * table.get("seq_slice", revision, f"power_{group}"))
            table.add("block", revision, f"power_{group}", value, "mW",
                      f"seq_top own cells + {SLICES_PER_TOP} x seq_slice")
        value = (table.get("seq_top", revision, "power_hold_buffers")
                 + SLICES_PER_TOP * table.get("seq_slice", revision, "power_hold_buffers"))
        table.add("block", revision, "power_hold_buffers", value, "mW",
                  f"seq_top own cells + {SLICES_PER_TOP} x seq_slice")
        total = sum(table.get("block", revision, f"power_{group}")
                    for group in ("clock", "registers", "combinational", "banks", "leakage"))
        top_total = table.get("seq_top", revision, "power_total")
        if abs(total - top_total) > 0.01:
            fail(f"block {revision}: {total:.3f} mW against the top's {top_total:.3f} mW")
        table.add("block", revision, "power_total", total, "mW", f"signoff/{config('seq_top', revision)}/report.json")
    return table, notes, checks


DIGITS = {"mW": 3, "um2": 1, "ps": 1, "%": 2}


def shown(value, unit):
    if value is None:
        return ""
    if isinstance(value, float) and unit in DIGITS:
        return f"{value:.{DIGITS[unit]}f}"
    return f"{value:g}" if isinstance(value, float) else str(value)


COLUMNS = [(level, revision) for level in LEVELS + ("block",) for revision in REVISIONS]


def write_outputs(table, notes, checks, out, build):
    with open(out / "recovery_table.csv", "w", newline="") as handle:
        handle.write(f"# generated by flow/recovery_table.py (make recovery-table) from {build}\n")
        writer = csv.DictWriter(handle, fieldnames=["level", "revision", "quantity", "value", "unit", "source"])
        writer.writeheader()
        for row in table.rows:
            writer.writerow(dict(row, value=shown(row["value"], row["unit"])))

    quantities = []
    for row in table.rows:
        if row["quantity"] not in quantities:
            quantities.append(row["quantity"])
    header = ["quantity", "unit"] + [f"{level} {revision}" for level, revision in COLUMNS]
    lines = []
    for quantity in quantities:
        unit = next(row["unit"] for row in table.rows if row["quantity"] == quantity)
        cells = [quantity, unit or "count"]
        for level, revision in COLUMNS:
            value = table.get(level, revision, quantity)
            cells.append(shown(value, unit))
        lines.append(cells)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    (out / "recovery_table.rst").write_text("\n".join(text) + "\n")
    (out / "recovery_checks.txt").write_text("\n".join(checks + notes) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="build folder that is read")
    parser.add_argument("--data", required=True, type=Path, help="folder of the database extracts")
    parser.add_argument("--out", required=True, type=Path, help="folder of the table")
    args = parser.parse_args()

    print(f"tabulating {args.build}")
    table, notes, checks = tabulate(args.build, args.data)
    args.out.mkdir(parents=True, exist_ok=True)
    write_outputs(table, notes, checks, args.out, args.build)
    for line in checks + notes:
        print(line)
    # Report the main figures
    for quantity, unit in (("cells", ""), ("hold_buffers", ""), ("hold_area_share", "%"), ("power_total", "mW")):
        print(quantity, " ".join(f"{level} {revision} {shown(table.get(level, revision, quantity), unit)}"
                                 for level, revision in COLUMNS))
    print(f"RECOVERY TABLE DONE: {args.out}/recovery_table.csv")


if __name__ == "__main__":
    main()
