"""Floorplan picture of a placed DEF: lane columns, centre, register files and signal pins in colour.

Usage: floorplan_picture.py PLACED.def PICTURE.png LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours
LANE_COLOURS = [0x3b7dd8, 0x2ca58d, 0xe0a526, 0xd1495b]
CENTRE_COLOUR = 0x8e6bbf
MACRO_COLOUR = 0x404040
PIN_COLOUR = 0xff2020
OUTLINE_COLOUR = 0x000000
GATE_COLOUR = 0xe4e4e4


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def placement(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in area.groups()]
    components = []
    pins = []
    for section in ("COMPONENTS", "PINS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            raise SystemExit(f"floorplan_picture: no {section} in {path}")
        for statement in body.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            placed = placement(words)
            if not placed:
                continue
            x, y, orient = placed[0] / units, placed[1] / units, placed[2]
            if section == "COMPONENTS":
                components.append((words[1], words[2], x, y, orient))
            elif "POWER" not in words and "GROUND" not in words:
                # Supply pins are the grid's M9 straps over the core, not pins on the outline.
                pins.append((words[1], x, y))
    return die, components, pins


def main():
    def_path, picture = sys.argv[1], sys.argv[2]
    sizes = master_sizes(sys.argv[3:])
    die, components, pins = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    for index, colour in enumerate(LANE_COLOURS + [CENTRE_COLOUR, MACRO_COLOUR, PIN_COLOUR, OUTLINE_COLOUR, GATE_COLOUR]):
        layers[index] = (layout.layer(index + 1, 0), colour)

    # Outline
    left, bottom, right, upper = die
    for box in ((left, bottom, right, bottom + 0.4), (left, upper - 0.4, right, upper),
                (left, bottom, left + 0.4, upper), (right - 0.4, bottom, right, upper)):
        top.shapes(layers[7][0]).insert(db.DBox(*box))

    # Cells by lane
    drawn = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"floorplan_picture: no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Synthesis keeps unit names on registers only, so gates and buffers stay grey
        lane = re.match(r"u_lane([0-3])\.", name)
        if master.startswith("fakeregfile"):
            layer = 5
        elif lane:
            layer = int(lane.group(1))
        elif name.startswith("u_"):
            layer = 4
        else:
            layer = 8
        top.shapes(layers[layer][0]).insert(db.DBox(x, y, x + width, y + height))
        drawn += 1
    if drawn == 0:
        raise SystemExit("floorplan_picture: no placed cells")

    # Pins as small squares on the outline
    for name, x, y in pins:
        top.shapes(layers[6][0]).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (layer, colour) in sorted(layers.items(), key=lambda item: item[0] != 8):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(picture, 1400, 380)
    print(f"floorplan_picture: {drawn} cells, {len(pins)} pins drawn to {picture}")


if __name__ == "__main__":
    main()
