"""Floorplan picture of fec_rx from a DEF, cells coloured by unit and no routing (make picture)."""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# cell sizes and output pins from the kit views
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
outputs = collections.defaultdict(set)
for lef_name in sorted(os.listdir(lef_folder)):
    if not lef_name.startswith(("asap7sc7p5t_28_L", "asap7sc7p5t_28_SL", "fakeregfile")):
        continue
    master = pin = None
    with open(os.path.join(lef_folder, lef_name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and pin:
                outputs[master].add(pin)

# die, components, keep-out and net connections from the DEF
components = {}
keepout = []
loads = collections.defaultdict(set)
drivers = collections.defaultdict(set)
section = None
statement = ""
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            place = [index for index, word in enumerate(fields) if word in ("PLACED", "FIXED")]
            if place:
                at = place[0]
                name = fields[1].replace("\\", "")
                components[name] = (fields[2], int(fields[at + 2]), int(fields[at + 3]), fields[at + 5])
        elif section == "BLOCKAGES":
            # the hard placement blockage is the keep-out, and soft ones are skipped
            if words[:3] == ["-", "PLACEMENT", "RECT"]:
                keepout.append(db.Box(int(words[4]), int(words[5]), int(words[8]), int(words[9])))
        elif section == "NETS":
            # connections come before the first + or ; of a net, routing after it
            if words[0] == "-":
                statement, connected = "", False
            if connected:
                continue
            statement += line
            if "+" not in statement and ";" not in statement:
                continue
            connected = True
            net_driver = None
            net_loads = []
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[+;]", statement)[0]):
                instance = instance.replace("\\", "")
                if instance not in components:
                    continue
                if pin in outputs[components[instance][0]]:
                    net_driver = instance
                else:
                    net_loads.append(instance)
            if net_driver:
                for instance in net_loads:
                    loads[net_driver].add(instance)
                    drivers[instance].add(net_driver)
if not keepout:
    sys.exit(f"{def_path}: no hard placement blockage, so no keep-out to draw")

# units: top-level instance prefixes shared by at least 10 cells, generate indices folded
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
cells = {name: value for name, value in components.items() if not physical.match(value[0])}
prefixes = collections.Counter(name.split(".")[0] for name in cells if "." in name)
unit_of_prefix = {prefix: re.sub(r"\[\d+\]$", "", prefix) for prefix, count in prefixes.items() if count >= 10}
units = sorted(set(unit_of_prefix.values()))
indices = collections.defaultdict(list)
for prefix, name in unit_of_prefix.items():
    if prefix != name:
        indices[name].append(int(prefix[len(name) + 1:-1]))
labels = {name: f"{name}[{min(indices[name])}..{max(indices[name])}]" if indices[name] else name for name in units}

# named cells by prefix
unit = {}
for name in cells:
    if "." in name and name.split(".")[0] in unit_of_prefix:
        unit[name] = unit_of_prefix[name.split(".")[0]]
named = set(unit)

# Synthesis leaves most gates without a name (_012345_), so an unnamed cell takes the unit most
# of its loads belong to, wave by wave back from the named cells, then the unit of its drivers
# for logic that only drives ports. Tool buffers pass units on but are drawn as others.
for voters, reached in ((loads, drivers), (drivers, loads)):
    fresh = set(unit)
    while fresh:
        candidates = {other for name in fresh for other in reached[name] if other not in unit}
        found = {}
        for name in candidates:
            votes = collections.Counter(unit[other] for other in voters[name] if other in unit)
            found[name] = max(sorted(votes), key=votes.get)
        unit.update(found)
        fresh = set(found)
anonymous = re.compile(r"^_\d+_$")
drawn = {name: unit[name] for name in unit if name in named or anonymous.match(name)}

# slice registers from the flow settings
slice_patterns = {}
with open(os.path.join(root, "flow", "settings.tcl")) as settings:
    for line in settings:
        match = re.match(r"set settings\((slice_\w+)\)\s+\{(.*)\}\s*$", line)
        if match:
            slice_patterns[match.group(1)] = re.compile(match.group(2))
slices = set()
for pattern in slice_patterns.values():
    slices.update(name for name in cells if pattern.search(name))
if not slices:
    sys.exit(f"{def_path}: no instance matches the slice patterns of the flow settings")

# colours, one per unit in name order
palette = [
    ("green", 0x59A14F), ("gold", 0xD9A800), ("pink", 0xF07CC0), ("brown", 0x9C755F),
    ("orange", 0xF28E2B), ("red", 0xE15759), ("teal", 0x5FB3AD), ("blue", 0x4E79A7),
    ("purple", 0x8E5EA2), ("olive", 0x9A9A30),
]
if len(units) > len(palette):
    sys.exit(f"{len(units)} units, only {len(palette)} colours")
colour = dict(zip(units, palette))

def pale(rgb):
    return sum(round(255 - (255 - (rgb >> shift & 0xFF)) * 0.3) << shift for shift in (16, 8, 0))

# layers in drawing order: key, fill, frame, dither pattern, frame width
styles = [("other", 0xC0C0C0, 0xC0C0C0, 0, 0)]
styles += [(name, colour[name][1], colour[name][1], 0, 0) for name in units]
styles += [("macro " + name, pale(colour[name][1]), 0x303030, 0, 1) for name in units]
styles += [
    ("macro", 0xFFFFFF, 0x303030, 0, 1),
    ("slice", 0x000000, 0x000000, 0, 0),
    ("spare", 0x6A3D9A, 0x6A3D9A, 0, 0),
    ("keepout", 0xC03030, 0xC03030, 5, 1),
    ("die", 0x000000, 0x000000, 1, 1),
    ("text", 0x000000, 0x000000, 0, 0),
]
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("fec_rx")
layer = {key: layout.layer(number, 0) for number, (key, *_) in enumerate(styles)}

def cell_box(name):
    master, x, y, orient = components[name]
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)

def label(text, point):
    shape = db.Text(text, db.Trans(point))
    shape.halign, shape.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
    top.shapes(layer["text"]).insert(shape)

# floorplan; spare cells (flow/spares.tcl names them spare_N_TYPE) in a colour of their own
macros = sorted(name for name, value in cells.items() if value[0].startswith("fakeregfile"))
spares = {name for name in cells if re.match(r"^spare_\d+_", name)}
for name in cells:
    if name not in macros and name not in slices and name not in spares:
        top.shapes(layer[drawn.get(name, "other")]).insert(cell_box(name))
for name in spares:
    top.shapes(layer["spare"]).insert(cell_box(name))
for name in slices:
    top.shapes(layer["slice"]).insert(cell_box(name))
for name in macros:
    top.shapes(layer["macro " + unit[name]]).insert(cell_box(name))
    index = re.search(r"\[(\d+)\]", name.split(".")[1])
    label(index.group(1) if index else name.split(".")[1][2:], cell_box(name).center())
for box in keepout:
    top.shapes(layer["keepout"]).insert(box)
    label("keep-out", box.center())
top.shapes(layer["die"]).insert(die)

# caption under the die, flowed into lines; the view draws text 8 px a character
width = 900
margin = die.width() // 40
pixel = (die.width() + 2 * margin) / width
entries = [(labels[name], name, colour[name][0]) for name in units]
entries += [("other cells", "other", "grey"), ("slice registers", "slice", "black")]
if spares:
    entries += [("spare cells", "spare", "purple")]
entries += [("macros", "macro", "outlined in a pale unit colour"), ("keep-out", "keepout", "hatched")]
x, y = die.left, die.bottom - round(20 * pixel)
for text, key, _ in entries:
    advance = round((18 + 8 * len(text) + 16) * pixel)
    if x + advance > die.right:
        x, y = die.left, y - round(18 * pixel)
    top.shapes(layer[key]).insert(db.Box(x, y - round(5 * pixel), x + round(10 * pixel), y + round(5 * pixel)))
    shape = db.Text(text, db.Trans(x + round(14 * pixel), y))
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer["text"]).insert(shape)
    x += advance
print("Legend: " + ", ".join(f"{text} {name}" for text, _, name in entries) + ".")
print(f"{len(cells)} cells and macros: {len(named)} named by unit, {len(drawn) - len(named)} unnamed gates "
      f"given a unit by their loads or drivers, {len(cells) - len(drawn)} drawn as others; "
      f"{len(slices)} slice registers; {len(spares)} spare cells; {len(macros)} macros", file=sys.stderr)

# render
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-lazy-rendering", "false"), ("text-color", "#000000")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (key, fill, frame, dither, frame_width) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color, properties.frame_color = fill, frame
    properties.dither_pattern, properties.width = dither, frame_width
    view.insert_layer(view.end_layers(), properties)
target = db.Box(die.left - margin, y - round(14 * pixel), die.right + margin, die.top + margin)
height = round(target.height() / pixel)
view.save_image_with_options(png_path, width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)
