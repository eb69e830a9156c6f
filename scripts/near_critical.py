#!/usr/bin/env python3
"""Endpoints within a margin of the worst setup slack, from a sign-off run's timing facts.

Reads timing/MODE/CORNER/sta.tsv under a sign-off output folder (the 'slack max setup' rows that
sign-off's timer wrote, one for each endpoint) and prints, for each mode and corner, the worst setup
slack, how many endpoints lie within the margin of it, and the endpoints of the worst corner of each
mode with their startpoints, as reStructuredText. It judges nothing: sign-off's slack check does.
A missing folder, a mode or corner without rows, or a row that cannot be read stops it with an error.

    near_critical.py SIGNOFF_OUT [MARGIN_NS] [MAX_LISTED]
"""
import collections
import pathlib
import sys


def read_setup(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SystemExit(f"near_critical: {path}:{number}: a slack row with {len(fields)} fields")
            if fields[1] != "max" or fields[2] != "setup":
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit(f"near_critical: {path}:{number}: no slack in '{fields[4]}'")
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"near_critical: {path} has no setup slack rows")
    return sorted(rows)


def unit(pin):
    name = pin.split("/")[0]
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top level"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    out = pathlib.Path(sys.argv[1])
    margin = float(sys.argv[2]) if len(sys.argv) > 2 else 0.1
    listed = int(sys.argv[3]) if len(sys.argv) > 3 else 40
    timing = out / "timing"
    if not timing.is_dir():
        raise SystemExit(f"near_critical: {timing} is missing")
    found = sorted(timing.glob("*/*/sta.tsv"))
    if not found:
        raise SystemExit(f"near_critical: no sta.tsv under {timing}")
    print(f"Setup endpoints within {margin} ns of the worst, from {out}/timing/*/*/sta.tsv "
          f"(written by scripts/near_critical.py)")
    print()
    table = []
    worst_of_mode = {}
    for path in found:
        mode, corner = path.parts[-3], path.parts[-2]
        rows = read_setup(path)
        worst = rows[0][0]
        near = [row for row in rows if row[0] <= worst + margin]
        table.append((mode, corner, worst, len(near), len(rows)))
        if mode not in worst_of_mode or worst < worst_of_mode[mode][0]:
            worst_of_mode[mode] = (worst, corner, near)
    header = ("Mode", "Corner", "Worst setup ns", f"Within {margin} ns", "Endpoints")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for mode, corner, worst, count, total in table:
        cells = (mode, corner, f"{worst:+.4f}", count, total)
        print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)))
    print(rule)
    for mode, (worst, corner, near) in sorted(worst_of_mode.items()):
        print()
        units = collections.Counter(unit(end) for _, end, _ in near)
        print(f"{mode}, {corner}: {len(near)} endpoints from {worst:+.4f} to {worst + margin:+.4f} ns; by unit: "
              + ", ".join(f"{name} {count}" for name, count in units.most_common()))
        print()
        for slack, end, start in near[:listed]:
            print(f"- {slack:+.4f}  ``{end}`` from ``{start}``")
        if len(near) > listed:
            print(f"- and {len(near) - listed} more")


if __name__ == "__main__":
    main()
