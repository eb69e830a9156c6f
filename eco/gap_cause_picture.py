"""Picture of release 1.1's layout (make layout-picture-eco): release 1.0's cells light grey, SRAMs hatched,
the instances that the ECO added in red, each drawn at least 6 um wide so that it shows. Reads the dump written by
eco/gap_cause_dump.tcl."""
import os

import klayout.db as db
import klayout.lay as lay

dump = os.environ["DUMP_FILE"]
picture = os.environ["PICTURE"]
COLOURS = {"kept": 0xd0d0d0, "macro": 0x808080, "added": 0xe00000, "outline": 0x000000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("shiso_ec")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}
die = None
added = db.DBox()
counts = {"kept": 0, "macro": 0, "added": 0}
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("die", "kept", "macro", "added"):
            raise SystemExit(f"gap_cause_picture: unparsed line in {dump}: {line.strip()}")
        box = db.DBox(*(float(value) for value in fields[1:5]))
        if fields[0] == "die":
            die = box
            continue
        counts[fields[0]] += 1
        top.shapes(layers[fields[0]]).insert(box)
        if fields[0] == "added":
            added += box
if die is None or counts["added"] == 0:
    raise SystemExit(f"gap_cause_picture: {dump} has no die line or no added instance")
# At 1600 pixels across the die a cell is one or two pixels wide: draw each added one at least 6 um square.
for shape in list(top.shapes(layers["added"]).each()):
    box = shape.dbox
    top.shapes(layers["added"]).insert(box.enlarged(max(0.0, (6 - box.width()) / 2), max(0.0, (6 - box.height()) / 2)))
top.shapes(layers["outline"]).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                               db.DPoint(die.left, die.top), die.p1], 2.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
for name in ("kept", "macro", "added", "outline"):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0"
    props.fill_color = COLOURS[name]
    props.frame_color = COLOURS[name]
    props.dither_pattern = 5 if name == "macro" else 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.zoom_box(die.enlarged(20, 20))
view.save_image(picture, 1600, 360)
print(f"gap_cause_picture: {picture}, {counts['added']} added instances in red, spread over "
      f"({added.left:.1f}, {added.bottom:.1f}) to ({added.right:.1f}, {added.top:.1f}) um; "
      f"{counts['kept']} of release 1.0's instances in grey, {counts['macro']} SRAMs hatched")
