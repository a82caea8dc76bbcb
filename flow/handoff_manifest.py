#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

NOTES = """\
Notes
-----
Liberty: one corner a session, written from the mode SDC without its
set_driving_cell lines, because the timing model would count the clock
port's driving cell into every arc. The scan enable is left free, so the
models hold the shift arcs beside the functional ones. The slice's LEF and
Liberty are the views that the top of this revision was built and signed
off with, copied unchanged. TT uses the kit's TT libraries of the same
thresholds, and the banks' only (typical) view at every corner.

Parasitics: the final database is extracted once, with the kit's rules
file (rcx_patterns.rules, model 0) and its via resistances (setRC.tcl).
The rules hold one model, so TT and FF, like SS, take that extraction, as
they do in sign-off, and their files are copies of the SS file.

SDC: each mode is one file, with the common constraints written in, and
needs nothing from the sign-off installation. Sign-off placed every port
budget on the register nearest the registers' mean clock arrival, found
at each corner by a procedure that integration does not have. Each file
names that register for every corner and gives the mean arrival beside
it. Set ::sdc_corner to ss, tt or ff before reading a file (ss when
unset), link the final netlist and propagate the clocks.
"""

BASE_NOTES = """\
Revision {revision} changes the top alone, in metal, on the {base} slice.
Its slice views are the {base} views, listed above by their place in the
{base} folder, and its top abstract is a copy of the {base} abstract,
because the change keeps every pin, the outline and every layer that the
abstract blocks. Its timing models and constraints were written on the
{base} slice views, which its top was built and signed off with.
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    changed = [line for line in status.stdout.splitlines() if line]
    modified = sum(1 for line in changed if not line.startswith("??"))
    untracked = len(changed) - modified
    state = "clean" if not changed else f"dirty ({modified} changed, {untracked} untracked)"
    return head.stdout.strip(), state


def same_parasitics(folder, level):
    """Whether every corner has the one extraction."""
    return len({sha256(folder / f"{level}_{corner}.spef") for corner in CORNERS}) == 1


def expected_views(args):
    """(relative path, source) for every view of the revision."""
    slice_db, top_db = args.slice_database, args.top_database
    slice_sdc, top_sdc = args.sdc
    views = args.views
    slice_rows = [
        ("seq_slice/seq_slice.gds", f"copy of {Path(slice_db).parent}/seq_slice.gds"),
        ("seq_slice/seq_slice.lef", f"copy of {views}/seq_slice.lef"),
        ("seq_slice/seq_slice.v", f"copy of {slice_db}.v"),
    ]
    for corner in CORNERS:
        slice_rows.append((f"seq_slice/seq_slice_{corner}.lib", f"copy of {views}/seq_slice_{corner}.lib"))
    slice_rows.append(("seq_slice/seq_slice_ss.spef", f"extracted from {slice_db}.odb"))
    for corner in CORNERS[1:]:
        slice_rows.append((f"seq_slice/seq_slice_{corner}.spef", "copy of seq_slice_ss.spef"))
    for mode in MODES:
        slice_rows.append((f"seq_slice/seq_slice_{mode}.sdc",
                           f"{slice_sdc}_{mode}.sdc, mean arrival of {slice_db}.odb"))

    # A metal-only revision keeps its base revision's slice and top abstract
    if args.base:
        rows = [(f"../{args.base}/{name}", f"{args.base} view, unchanged") for name, _ in slice_rows]
        top_lef = (f"copy of ../{args.base}/seq_top/seq_top.lef, the {args.base} abstract, "
                   "since pins, outline and blocked layers are unchanged")
    else:
        rows = slice_rows
        top_lef = f"abstract of {top_db}.odb with {views}/seq_slice.lef"
    rows += [
        ("seq_top/seq_top.gds", f"copy of {Path(top_db).parent}/seq_top.gds"),
        ("seq_top/seq_top.lef", top_lef),
        ("seq_top/seq_top.v", f"copy of {top_db}.v"),
    ]
    for corner in CORNERS:
        rows.append((f"seq_top/seq_top_{corner}.lib",
                     f"model of {top_db}.odb at {corner} with {views}/seq_slice_{corner}.lib"))
    rows.append(("seq_top/seq_top_ss.spef", f"extracted from {top_db}.odb"))
    for corner in CORNERS[1:]:
        rows.append((f"seq_top/seq_top_{corner}.spef", "copy of seq_top_ss.spef"))
    for mode in MODES:
        rows.append((f"seq_top/seq_top_{mode}.sdc", f"{top_sdc}_{mode}.sdc, mean arrival of {top_db}.odb"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="List and check the hand-off views of one revision")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("SLICE", "TOP"))
    parser.add_argument("--base", help="revision whose slice and top abstract this metal-only revision keeps")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    # Check every view before anything is written
    rows = expected_views(args)
    print(f"checking {len(rows)} views in {args.folder}")
    faults = []
    for name, _ in rows:
        path = args.folder / name
        if not path.is_file():
            faults.append(f"missing view: {path}")
        elif path.stat().st_size == 0:
            faults.append(f"empty view: {path}")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        if args.output and args.output.exists():
            args.output.unlink()
        sys.exit(1)

    # Check that every corner has the one extraction
    slice_folder = args.folder / (f"../{args.base}/seq_slice" if args.base else "seq_slice")
    for level, folder in (("seq_slice", slice_folder), ("seq_top", args.folder / "seq_top")):
        if not same_parasitics(folder, level):
            fail(f"the {level} parasitics differ between corners")

    # Sign every view
    width = max(26, max(len(name) for name, _ in rows))
    head, state = commit()
    lines = [
        f"Artesian-SEQ hand-off, revision {args.revision}",
        "",
        f"commit    {head}, tree {state}",
        f"written   {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        f"{'file':<{width}} {'bytes':>11}  {'sha256':<64}  source",
    ]
    for name, source in rows:
        path = args.folder / name
        lines.append(f"{name:<{width}} {path.stat().st_size:>11}  {sha256(path)}  {source}")
        print(f"  {name}")
    lines += ["", NOTES]
    if args.base:
        title = f"Revision {args.revision}"
        lines += [title, "-" * len(title), BASE_NOTES.format(revision=args.revision, base=args.base)]

    text = "\n".join(lines)
    if args.output:
        args.output.write_text(text)
        print(f"wrote {args.output}")
    else:
        print(text)


if __name__ == "__main__":
    main()
