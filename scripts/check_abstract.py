import re
import sys

import klayout.db as kdb

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
METAL_DATATYPES = [0, 2, 22]  # drawing, pin, fill
LABEL_DATATYPE = 25
BOUNDARY = (189, 4)
SHOWN = 5


def fail(message):
    print(f"check_abstract: {message}")
    sys.exit(1)


# LEF
def read_lef(path):
    words = re.findall(r";|[^\s;]+", open(path).read())
    macro = None
    size = None
    pins = {}
    obstructions = {}
    position = 0

    def take(count):
        nonlocal position
        taken = words[position:position + count]
        if len(taken) < count:
            fail(f"{path} ends inside a statement")
        position += count
        return taken

    def statement():
        nonlocal position
        start = position
        while position < len(words) and words[position] != ";":
            position += 1
        if position == len(words):
            fail(f"{path}: statement '{' '.join(words[start:start + 4])}' has no ';'")
        position += 1
        return words[start:position - 1]

    def shapes(target, section):
        layer = None
        while True:
            word = words[position] if position < len(words) else None
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = statement()[1:]
                if layer is None or len(values) != 4:
                    fail(f"{path}: bad RECT in {section}")
                target.setdefault(layer, []).append([float(value) for value in values])
            elif word == "END":
                take(1)
                return
            else:
                fail(f"{path}: unexpected '{word}' in {section}")

    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "CLASS", "FOREIGN", "ORIGIN"):
            statement()
        elif word == "UNITS":
            take(1)
        elif word == "END" and words[position + 1] in ("UNITS", "LIBRARY"):
            take(2)
        elif word == "MACRO":
            macro = take(2)[1]
        elif word == "SIZE":
            values = statement()
            size = (float(values[1]), float(values[3]))
        elif word == "PIN":
            name = take(2)[1]
            pin = {"use": None, "shapes": {}}
            while words[position] != "END":
                if words[position] in ("DIRECTION", "USE"):
                    values = statement()
                    pin[values[0].lower()] = values[1]
                elif words[position] == "PORT":
                    take(1)
                    shapes(pin["shapes"], f"pin {name}")
                else:
                    fail(f"{path}: unexpected '{words[position]}' in pin {name}")
            if take(2)[1] != name:
                fail(f"{path}: pin {name} is not closed by its name")
            pins[name] = pin
        elif word == "OBS":
            take(1)
            shapes(obstructions, "OBS")
        elif word == "END" and words[position + 1] == macro:
            take(2)
        else:
            fail(f"{path}: unexpected '{word}'")
    if macro is None or size is None:
        fail(f"{path} has no macro with a size")
    return macro, size, pins, obstructions


# NETLIST PORTS
def read_ports(path, module):
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        fail(f"{path} has no module {module}")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in [name.strip() for name in names.split(",")]:
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def region(rects, dbu):
    result = kdb.Region()
    for xl, yl, xh, yh in rects:
        result.insert(kdb.Box(round(xl / dbu), round(yl / dbu), round(xh / dbu), round(yh / dbu)))
    return result.merged()


def show(what, shapes, dbu):
    boxes = [polygon.bbox() for polygon in shapes.each()]
    print(f"check_abstract: {what}: {len(boxes)} shapes, for example")
    for box in boxes[:SHOWN]:
        print(f"  ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})")


lef_path, gds_path, netlist_path = sys.argv[1:4]
macro, size, pins, obstructions = read_lef(lef_path)
misses = 0

# OUTLINE
layout = kdb.Layout()
layout.read(gds_path)
dbu = layout.dbu
tops = layout.top_cells()
if [cell.name for cell in tops] != [macro]:
    fail(f"{gds_path} has the top cells {[cell.name for cell in tops]}, the abstract is of {macro}")
top = tops[0]
boundary = layout.find_layer(*BOUNDARY)
if boundary is None:
    fail(f"{gds_path} has no boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
outline = top.bbox_per_layer(boundary)
if (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, round(size[0] / dbu), round(size[1] / dbu)):
    print(f"check_abstract: MISS outline, GDS boundary {outline.to_dtype(dbu)}, abstract size {size[0]} by {size[1]}")
    misses += 1
if not top.bbox().inside(kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))):
    print(f"check_abstract: MISS the layout {top.bbox().to_dtype(dbu)} reaches beyond the outline")
    misses += 1


def metal(name, area=None):
    result = kdb.Region()
    for datatype in METAL_DATATYPES:
        index = layout.find_layer(GDS_LAYERS[name], datatype)
        if index is None:
            continue
        if area is None:
            result.insert(top.begin_shapes_rec(index))
        else:
            result.insert(kdb.RecursiveShapeIterator(layout, top, index, area, True))
    return result


# PORTS
signal_pins = {name: pin for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in pins.items() if pin.get("use") in ("POWER", "GROUND")}
ports = read_ports(netlist_path, macro)
if set(signal_pins) != ports:
    print(f"check_abstract: MISS pins without a port {sorted(set(signal_pins) - ports)[:SHOWN]}, "
          f"ports without a pin {sorted(ports - set(signal_pins))[:SHOWN]}")
    misses += 1
for name in ("VDD", "VSS"):
    layers = set(supply_pins.get(name, {}).get("shapes", {}))
    if layers != {"TopMetal1"}:
        print(f"check_abstract: MISS supply pin {name} is on {sorted(layers)}, not TopMetal1 alone")
        misses += 1

# Each signal pin must carry the label of its port in the top cell of the GDS.
labels = set()
for name in ROUTING_LAYERS:
    index = layout.find_layer(GDS_LAYERS[name], LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add((name, shape.text_string, shape.text_pos.x, shape.text_pos.y))
unlabelled = []
for port, pin in signal_pins.items():
    boxes = [(layer, [round(value / dbu) for value in rect]) for layer, rects in pin["shapes"].items() for rect in rects]
    if not any(layer == label_layer and text == port and xl <= x <= xh and yl <= y <= yh
               for layer, (xl, yl, xh, yh) in boxes for label_layer, text, x, y in labels):
        unlabelled.append(port)
print(f"check_abstract: {len(signal_pins) - len(unlabelled)} of {len(signal_pins)} signal pins carry their port's label in the GDS")
if unlabelled:
    print(f"check_abstract: MISS pins without their label in the GDS: {unlabelled[:SHOWN]}")
    misses += 1

# ROUTING LAYERS
# Every shape of metal must lie under the cover or be a pin, and the cover must leave every pin open.
# Only the metal that reaches into the openings of the cover or into a pin is read, which keeps the
# check short.
die = kdb.Region(kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)))
for name in ROUTING_LAYERS:
    pin_shapes = region([rect for pin in signal_pins.values() for rect in pin["shapes"].get(name, [])], dbu)
    cover = region(obstructions.get(name, []), dbu)
    openings = die - cover
    drawn = metal(name, openings + pin_shapes)
    uncovered = (drawn & openings) - pin_shapes
    blocked = cover & pin_shapes
    off_metal = pin_shapes - drawn
    print(f"check_abstract: {name}, {pin_shapes.count()} pins, {openings.count()} openings in the cover, "
          f"{drawn.count()} shapes reaching into them or the pins, {uncovered.count()} uncovered, {blocked.count()} pins blocked, "
          f"{off_metal.count()} pins off the metal")
    if not uncovered.is_empty():
        show(f"MISS {name} metal outside the obstructions and pins", uncovered, dbu)
        misses += 1
    if not blocked.is_empty():
        show(f"MISS {name} pins under an obstruction", blocked, dbu)
        misses += 1
    if not off_metal.is_empty():
        show(f"MISS {name} pins where the layout has no metal", off_metal, dbu)
        misses += 1

# SUPPLY LAYERS
drawn = metal("TopMetal1")
straps = region([rect for pin in supply_pins.values() for rect in pin["shapes"].get("TopMetal1", [])], dbu)
print(f"check_abstract: TopMetal1, {drawn.count()} shapes, {straps.count()} supply pin shapes")
if not (drawn - straps).is_empty():
    show("MISS TopMetal1 metal that is no supply pin", drawn - straps, dbu)
    misses += 1
if not (straps - drawn).is_empty():
    show("MISS TopMetal1 supply pins where the layout has no metal", straps - drawn, dbu)
    misses += 1
for name in set(obstructions) - set(ROUTING_LAYERS):
    print(f"check_abstract: MISS obstruction on {name}, which the parent routes")
    misses += 1
if not metal("TopMetal2").is_empty():
    show("MISS TopMetal2 metal in the block", metal("TopMetal2"), dbu)
    misses += 1

if misses:
    fail(f"{misses} misses in {lef_path}")
print(f"check_abstract: {lef_path} covers every shape of {gds_path} on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}, "
      f"{len(signal_pins)} signal pins open, supplies on TopMetal1")
