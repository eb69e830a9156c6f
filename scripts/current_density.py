import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

BIN = 50.0  # um, side of the search grid
TOLERANCE = 0.002  # um, rounding of the analysis' node places
VIA_REACH = 3.0  # um, how far a via's nodes may lie from its shape


def fail(message):
    print(f"current_density: could not run: {message}")
    sys.exit(1)


def read_limits(path):
    # Routing layers carry mA per um of width, cut layers mA per cut.
    limits, order, kinds = {}, [], {}
    layer = None
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split(";")[0].split()
                if fields[:1] == ["LAYER"] and layer is None and len(fields) == 2:
                    layer = fields[1]
                elif fields[:1] == ["END"] and layer is not None and fields[1:2] == [layer]:
                    layer = None
                elif layer is not None and fields[:1] == ["TYPE"]:
                    kinds[layer] = fields[1]
                    if fields[1] in ("ROUTING", "CUT"):
                        order.append(layer)
                elif layer is not None and fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    limits[layer] = float(fields[2])
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the DC limits in {path} ({error})")
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits, order, kinds


def read_geometry(odb, out):
    if os.path.isfile(out) and os.path.getmtime(out) > os.path.getmtime(odb):
        return load_geometry(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_geometry.tcl")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            env=dict(os.environ, GEOMETRY_ODB=odb, GEOMETRY_OUT=out),
                            capture_output=True, text=True)
    if result.returncode != 0 or "geometry done" not in result.stdout.splitlines():
        fail(f"openroad could not list the supply shapes of {odb}:\n{result.stdout}{result.stderr}")
    return load_geometry(out)


def load_geometry(path):
    wires, vias = defaultdict(list), defaultdict(list)
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "wire":
                wires[fields[1], fields[2]].append(tuple(map(float, fields[3:7])))
            else:
                vias[fields[1], fields[2]].append((*map(float, fields[3:7]), int(fields[7])))
    return index(wires, 0.0), index(vias, VIA_REACH)


def index(shapes, reach):
    grid = {}
    for key, boxes in shapes.items():
        bins = defaultdict(list)
        for box in boxes:
            for i in range(int((box[0] - reach) // BIN), int((box[2] + reach) // BIN) + 1):
                for j in range(int((box[1] - reach) // BIN), int((box[3] + reach) // BIN) + 1):
                    bins[i, j].append(box)
        grid[key] = bins
    return grid


def near(grid, key, x0, y0, x1, y1):
    # The shapes in the bins of both nodes: a segment that crosses a bin's edge can have each node on
    # a shape that lies in one bin only.
    # A shape in both bins is listed twice, which changes no width or count.
    bins = grid.get(key, {})
    first, second = (int(x0 // BIN), int(y0 // BIN)), (int(x1 // BIN), int(y1 // BIN))
    if first == second:
        return bins.get(first, [])
    return bins.get(first, []) + bins.get(second, [])


def inside(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def segment_width(boxes, x0, y0, x1, y1):
    # The wire that a segment runs along is the widest shape that holds it and lies along it. A
    # segment held only by shapes across it (a via's landing) gets the narrowest one's width.
    holding = [box for box in boxes if inside(box, x0, y0, TOLERANCE) and inside(box, x1, y1, TOLERANCE)]
    if not holding:
        # A step between two shapes of one pin: the narrower of them.
        first = [box for box in boxes if inside(box, x0, y0, TOLERANCE)]
        second = [box for box in boxes if inside(box, x1, y1, TOLERANCE)]
        if not first or not second:
            return None
        return min(min(box[2] - box[0], box[3] - box[1]) for box in first + second)
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for box in holding:
        length, across = (box[2] - box[0], box[3] - box[1]) if along_x else (box[3] - box[1], box[2] - box[0])
        if length >= across:
            widths.append(across)
    if widths:
        return max(widths)
    return min(min(box[2] - box[0], box[3] - box[1]) for box in holding)


def via_cuts(vias, x0, y0, x1, y1):
    # A via whose shape holds a node is taken first, the one with the fewest cuts where several do.
    # Otherwise the nearest one within reach.
    holding = [box[4] for box in vias if inside(box, x0, y0, TOLERANCE) or inside(box, x1, y1, TOLERANCE)]
    if holding:
        return min(holding)
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    best = None
    for box in vias:
        if inside(box, x0, y0, VIA_REACH) or inside(box, x1, y1, VIA_REACH):
            distance = math.hypot((box[0] + box[2]) / 2 - middle_x, (box[1] + box[3]) / 2 - middle_y)
            if best is None or distance < best[0]:
                best = (distance, box[4])
    return None if best is None else best[1]


def check_net(net, path, limits, order, kinds, wires, vias):
    worst = {}
    missing = []
    rows = 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot open {path} ({error})")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:1]] != ["Node0 Layer"] or len(header) != 7:
            fail(f"{path} does not start with the analysis' header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amperes = float(row[6])
                if not all(map(math.isfinite, (x0, y0, x1, y1, amperes))):
                    raise ValueError("a value that is not finite")
                if layer0 not in order or layer1 not in order:
                    raise ValueError("an unknown layer")
            except ValueError as error:
                fail(f"{path} line {number} is not a segment or via ({error}): {','.join(row)}")
            rows += 1
            milliamps = abs(amperes) * 1000.0

            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"{path} line {number}: the technology LEF gives {layer0} no DC limit")
                width = segment_width(near(wires, (net, layer0), x0, y0, x1, y1), x0, y0, x1, y1)
                if not width:
                    missing.append((number, row))
                    continue
                item, ratio = layer0, milliamps / width / limits[layer0]
            else:
                low, high = sorted((order.index(layer0), order.index(layer1)))
                cuts_between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
                if len(cuts_between) != 1 or high - low != 2:
                    fail(f"{path} line {number}: {layer0} and {layer1} are not neighbours")
                cut = cuts_between[0]
                if cut not in limits:
                    fail(f"{path} line {number}: the technology LEF gives {cut} no DC limit")
                cuts = via_cuts(near(vias, (net, cut), x0, y0, x1, y1), x0, y0, x1, y1)
                if not cuts:
                    missing.append((number, row))
                    continue
                item, ratio = cut, milliamps / cuts / limits[cut]

            if item not in worst or ratio > worst[item][0]:
                worst[item] = (ratio, number, ",".join(row))
    if rows == 0:
        fail(f"{path} holds no segment")
    if missing:
        shown = "\n".join(f"  line {number}: {','.join(row)}" for number, row in missing[:5])
        fail(f"{len(missing)} rows of {path} lie on no {net} shape or via of the layout, such as\n{shown}")
    return rows, worst


parser = argparse.ArgumentParser(prog="current_density.py")
parser.add_argument("--ir", default="build/signoff/shiso_ec/ir")
parser.add_argument("--odb")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--work", default="build/current_density")
args = parser.parse_args()

for net in ("VDD", "VSS"):
    if not os.path.isfile(os.path.join(args.ir, f"{net}.current.csv")):
        fail(f"no {net}.current.csv in {args.ir}")
odb = args.odb or os.path.join(os.path.dirname(os.path.abspath(args.ir)), "layout", "final.odb")
if not os.path.isfile(odb):
    fail(f"no layout {odb}")
limits, order, kinds = read_limits(args.lef)
os.makedirs(args.work, exist_ok=True)
wires, vias = read_geometry(odb, os.path.join(args.work, "geometry.txt"))

status = 0
overall = None
print(f"{'net':<4} {'layer':<10} {'worst_ratio':>11}  limit")
for net in ("VDD", "VSS"):
    rows, worst = check_net(net, os.path.join(args.ir, f"{net}.current.csv"), limits, order, kinds, wires, vias)
    for item in sorted(worst, key=order.index):
        ratio, number, text = worst[item]
        unit = "mA/cut" if kinds[item] == "CUT" else "mA/um"
        print(f"{net:<4} {item:<10} {ratio:>11.4f}  {limits[item]:g} {unit}")
        if ratio > 1.0:
            print(f"MISS {net} {item}: {ratio:.3f} of the limit at line {number}: {text}")
            status = 1
        if overall is None or ratio > overall[0]:
            overall = (ratio, net, item, number, text)
    print(f"{net}: {rows} segments and vias")

ratio, net, item, number, text = overall
print(f"current_density: worst {ratio:.4f} of the DC limit, {net} {item} ({text})")
print("current_density: " + ("FAIL" if status else "pass"))
sys.exit(status)
