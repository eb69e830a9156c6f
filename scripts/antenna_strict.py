"""Strict antenna check of a GDS, with the metal and gates inside the SRAMs.

The kit's antenna deck counts a net as protected once any diffusion joins it, whatever metal joins it.
This check runs a copy of the deck, written at run time into the output folder, in which a driver or
diode protects a net only from the metal level that joins it, and in which no net counts as protected
for the with-diode limits. The copy is made from the kit's own deck by three substitutions; the script
stops if any of them does not apply.

Every item fails the check, except a cumulative metal ratio (Ant.b) above the limit of 200 and at most
220, which the copy's stricter count lets stand; those are listed. The check fails too when KLayout is
missing, exits with an error or runs out of time, when the report is missing, lacks one of the deck's
categories, or holds an item that cannot be read.

    antenna_strict.py GDS TOPCELL OUTDIR [--threads N] [--timeout S]

Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb, OUTDIR/klayout.log and OUTDIR/summary.txt, and
exits 0 on a pass.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDING = 220.0

# The deck's categories: each names the property that holds its ratio.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{k}_{m}" for m in METALS for k in "be"]
              + [f"Ant.{k}_{v}" for v in VIAS for k in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
RATIO_OF = {f"Ant.b_{m}": s for m, s in zip(METALS, METAL_SUMS)}


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, out):
    deck_dir = os.path.dirname(kit_deck)
    text = open(kit_deck).read()
    subs = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", "the diode flag"),
        (r"\{ var =>", '{ "d" => diode, var =>', "the diode in each layer's net evaluation"),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", "the layer's area behind a diode"),
        (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", "the rule values' folder"),
    ]
    for pattern, replacement, what in subs:
        text, count = re.subn(pattern, lambda m, r=replacement: r, text)
        if count != 1:
            fail(f"the kit's antenna deck changed: {what} matched {count} times, not once")
    with open(out, "w") as handle:
        handle.write(text)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"report {path} does not parse: {error}")
    found = [c.findtext("name") for c in root.find("categories") or []]
    missing = [c for c in CATEGORIES if c not in found]
    if missing:
        fail(f"report {path} lacks the categories {', '.join(missing)}")
    items = []
    for item in root.find("items") or []:
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            fail(f"an item of an unknown category {category!r}")
        values = {}
        where = None
        for value in item.find("values") or []:
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
                if len(points) < 4:
                    fail(f"an item of {category} with an unreadable shape {text!r}")
                xs, ys = points[0::2], points[1::2]
                where = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            else:
                fail(f"an item of {category} with an unreadable value {text!r}")
        if where is None:
            fail(f"an item of {category} without a shape")
        ratio = None
        if category in RATIO_OF:
            if RATIO_OF[category] not in values:
                fail(f"an item of {category} without its ratio {RATIO_OF[category]}")
            ratio = values[RATIO_OF[category]]
        items.append((category, ratio, where))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("klayout is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"KLayout ran over {args.timeout} s (log {log})")
    if status != 0:
        fail(f"KLayout exited with {status} (log {log})")
    if "Executing rule Ant.i" not in open(log).read():
        fail(f"the deck did not reach its last rule (log {log})")
    items = read_report(report)

    failing = [i for i in items if i[1] is None or i[1] > STANDING]
    standing = [i for i in items if i[1] is not None and i[1] <= STANDING]
    lines = [f"antenna-strict: {args.gds} ({args.top}), strict copy of the kit's antenna deck",
             f"{len(items)} items: {len(failing)} failing, {len(standing)} Ant.b items from {LIMIT:.0f} to {STANDING:.0f} standing"]
    for category, ratio, (x, y) in sorted(items, key=lambda i: (i[0], -(i[1] or 0))):
        mark = "FAIL" if (ratio is None or ratio > STANDING) else "stands"
        shown = "-" if ratio is None else f"{ratio:.1f}"
        lines.append(f"{mark:6s} {category:18s} ratio {shown:>8s} at {x:.2f} {y:.2f}")
    worst = max((i[1] for i in items if i[1] is not None), default=None)
    lines.append("worst Ant.b ratio: " + ("none over the limit" if worst is None else f"{worst:.1f}"))
    lines.append("antenna-strict: " + ("PASS" if not failing else "FAIL"))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if len(lines) > 60:
        print(f"... {len(lines) - 60} lines more in {os.path.join(args.out, 'summary.txt')}")
        print(lines[-1])
    sys.exit(0 if not failing else 1)


if __name__ == "__main__":
    main()
