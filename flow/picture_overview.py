# Overview picture of the routed top

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--top-def", required=True)
parser.add_argument("--queue-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--start-def", help="an earlier top, whose cells the picture tells from the new ones")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cells that carry no logic
SPACER_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# DEF orientations as rotations and mirrors
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FW": db.DTrans.M135,
}

# Layers of the picture, drawn in this order: name, number, fill, frame
LAYERS = [
    ("die", 1, 0xffffff, 0x404040),
    ("lane_bank", 2, 0xb8d4ee, 0x2b5d8c),
    ("queue", 3, 0xf2dfb8, 0x8c6a2b),
    ("register_file", 4, 0xc9973f, 0x6b4a12),
    ("top_cell", 5, 0xc8283c, 0xc8283c),
    ("new_cell", 7, 0x1a9641, 0x1a9641),
    ("label", 6, 0x000000, 0x000000),
]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    die = None
    units = 1000.0
    components = []
    statement = ""
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not in_components:
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.DBox(*numbers[:4])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            statement = ""
            if match:
                name, master, x, y, orientation = match.groups()
                components.append((name, master, float(x) / units, float(y) / units, orientation))
    if die is None or not components:
        raise SystemExit(f"picture: no die area or no placed components in {path}")
    return die, components


def placed_box(master, x, y, orientation):
    # A DEF location is the lower left corner of the placed outline, whatever
    # the orientation
    width, height = macro_sizes[master]
    turned = db.DTrans(ORIENTATIONS[orientation], 0, 0) * db.DBox(0, 0, width, height)
    shift = db.DTrans(x - turned.left, y - turned.bottom)
    return shift * turned, shift * db.DTrans(ORIENTATIONS[orientation], 0, 0)


macro_sizes = read_macro_sizes(args.lef)

# Read the top's placement
print(f"picture: reading {args.top_def}")
die, top_components = read_components(args.top_def)

# Read the queue's placement for its register files
print(f"picture: reading {args.queue_def}")
_, queue_components = read_components(args.queue_def)

# Collect the shapes
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("overview")
layer_index = {name: picture.layer(number, 0) for name, number, _, _ in LAYERS}

start_names = set()
if args.start_def:
    print(f"picture: reading {args.start_def}")
    start_names = {name for name, *_ in read_components(args.start_def)[1]}

partitions = []
top_cells = 0
new_cells = 0
queue_trans = None
for name, master, x, y, orientation in top_components:
    if SPACER_CELLS.match(master):
        continue
    if master not in macro_sizes:
        raise SystemExit(f"picture: no LEF size for {master} ({name})")
    box, trans = placed_box(master, x, y, orientation)
    if master == "ild_lane_bank":
        canvas.shapes(layer_index["lane_bank"]).insert(box)
        partitions.append((name, box))
    elif master == "ild_queue":
        canvas.shapes(layer_index["queue"]).insert(box)
        partitions.append((name, box))
        queue_trans = trans
    elif args.start_def and name not in start_names:
        canvas.shapes(layer_index["new_cell"]).insert(box)
        new_cells += 1
    else:
        canvas.shapes(layer_index["top_cell"]).insert(box)
        top_cells += 1
print(f"picture: {len(partitions)} partitions, {top_cells} top cells without spacers, {new_cells} new")
if len(partitions) != 5 or queue_trans is None:
    raise SystemExit("picture: expected four lane banks and one queue in the top")

register_files = 0
for name, master, x, y, orientation in queue_components:
    if master.startswith("fakeregfile"):
        box, _ = placed_box(master, x, y, orientation)
        canvas.shapes(layer_index["register_file"]).insert(queue_trans * box)
        register_files += 1
print(f"picture: {register_files} register files")
if register_files != 16:
    raise SystemExit("picture: expected 16 register files in the queue")

canvas.shapes(layer_index["die"]).insert(die)

# Name each partition at its centre
for name, box in partitions:
    label = db.DText(name, db.DTrans(box.center().x, box.center().y))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    canvas.shapes(layer_index["label"]).insert(label)

# Draw without straps, wires or grid
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.set_config("cell-box-visible", "false")
layout_index = view.show_layout(picture, False)
view.max_hier()
for name, number, fill, frame in LAYERS:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{layout_index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

margin = die.width() * 0.01
view.zoom_box(die.enlarged(margin, margin))
height = round(args.width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
view.save_image(args.out, args.width, height)
print(f"picture: {args.out} written, {args.width} x {height}")
