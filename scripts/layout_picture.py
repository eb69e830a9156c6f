import os

import klayout.db as db
import klayout.lay as lay

dump = os.environ["DUMP_FILE"]
picture = os.environ["PICTURE"]

COLOURS = {
    "macro": 0x808080,
    "u_afe_bridge": 0xe6194b,
    "u_tail_fir": 0xf58231,
    "u_synthesizer": 0x3cb44b,
    "u_update_engine": 0x4363d8,
    "u_apb_bank": 0x911eb4,
    "u_run_control": 0x606060,
    "spare": 0x000000,
    "other": 0xd0d0d0,
}
LANE_COLOURS = [0xffe119, 0xbfef45, 0x42d4f4, 0xf032e6, 0xfabed4, 0xdcbeff, 0x9a6324, 0x469990]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("shiso_ec")
layers = {}

# BOXES BY GROUP
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        group = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        if group == "die":
            die = db.DBox(x0, y0, x1, y1)
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = db.DBox(x0, y0, x1, y1)
        # A spare cell is a few pixels wide at this scale, so its mark is drawn larger.
        if group == "spare":
            box = box.enlarged(3, 3)
        top.shapes(layers[group]).insert(box)

outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1], 2.0))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
order = [group for group in layers if group != "spare"] + [group for group in layers if group == "spare"]
for group, layer in [(group, layers[group]) for group in order] + [("outline", outline)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0"
    if group.startswith("lane"):
        colour = LANE_COLOURS[int(group[4:]) % len(LANE_COLOURS)]
    else:
        colour = COLOURS.get(group, 0x000000)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if group != "macro" else 5
    props.name = group
    view.insert_layer(view.end_layers(), props)
view.zoom_box(die.enlarged(20, 20))
view.save_image(picture, 1600, 360)
