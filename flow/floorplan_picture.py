import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF with its cells coloured by unit.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--lef", nargs="*", help="cell views, by default those of the ASAP7 platform in FLOW_HOME")
parser.add_argument("--mark", help="file of 'cell NAME' lines, such as the spare gates that an ECO uses, drawn ringed")
parser.add_argument("--mark-text", default="spare gates used by the ECO")
arguments = parser.parse_args()

# cell sizes
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = arguments.lef or [os.path.join(platform, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# die, rows, cells, pins and the cells on each net
die = None
rows = []
cells = {}
pins = []
nets = []
section = None
ended = set()
statement = []
connecting = False
with open(arguments.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[at]) / scale for at in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            ended.add(section)
            section = None
            continue

        if section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            for status in ("PLACED", "FIXED"):
                if status in statement:
                    at = statement.index(status)
                    cells[statement[1].replace("\\", "")] = (statement[2], float(statement[at + 2]) / scale,
                                                             float(statement[at + 3]) / scale, statement[at + 5])
            statement = []

        elif section == "PINS":
            if words[0] == "-":
                pins.append([words[1].replace("\\", ""), None])
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    pins[-1][1] = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)

        # the connections stand ahead of the first '+' of a net, and its routing is skipped
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                words = words[2:]
                connecting = True
            if not connecting:
                continue
            for at, word in enumerate(words):
                if word in ("+", ";"):
                    connecting = False
                    break
                if word == "(" and words[at + 1] != "PIN":
                    nets[-1].append(words[at + 1].replace("\\", ""))

# a DEF cut short would give an empty picture, so it stops the run
missing = [part for part in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS")
           if part not in ended and not (part == "DIEAREA" and die) and not (part == "ROW" and rows)]
if missing:
    sys.exit("floorplan picture: %s has no %s" % (arguments.def_file, ", ".join(missing)))

# groups by the leading hierarchy of the name, in the order of the legend
groups = [
    ("lane", "lane logic", 0x4477aa, r"g_lane\[\d+\]\.u_lane\."),
    ("pool", "pool", 0xee7733, r"g_lane\[\d+\]\.u_pool\."),
    ("egress", "egress", 0x228833, r"g_client\[\d+\]\.u_egress\."),
    ("registers", "register engine", 0xaa3377, r"u_reg_engine\."),
    ("management", "management port", 0xccbb44, r"u_mgmt_port\."),
    ("clock", "clock tree and resets", 0x222222, r"(clkbuf_|macro_clock|shift_delay|register_delay|u_\w+_reset\.)"),
    ("buffers", "repair, hold and port buffers", 0xbbbbbb, r"(rebuffer|hold|load_slew|port_buf|scan_out_buffer_)\d"),
]
units = [group[0] for group in groups[:5]]
macros = {name: cell for name, cell in cells.items() if cell[0].startswith("fakeregfile")}
group_of = {}
for name, (master, x, y, orient) in cells.items():
    if name in macros or re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    group_of[name] = next((group[0] for group in groups if re.match(group[3], name)), None)

# synthesized gates have no hierarchy in their names, so each one takes the unit that most of its
# neighbours on nets of up to 32 pins have, in rounds outward from the named registers;
# a buffer passes a unit on and keeps its own colour
unit_of = {name: group for name, group in group_of.items() if group in units}
neighbours = collections.defaultdict(list)
for members in nets:
    members = [name for name in members if name in group_of and group_of[name] != "clock"]
    if 2 <= len(members) <= 32:
        for name in members:
            neighbours[name].append((members, 1.0 / (len(members) - 1)))
frontier = set(unit_of)
inferred = 0
while frontier:
    chosen = {}
    for name in {other for name in frontier for members, weight in neighbours[name] for other in members if other not in unit_of}:
        votes = collections.Counter()
        for members, weight in neighbours[name]:
            for other in members:
                if other in unit_of:
                    votes[unit_of[other]] += weight
        chosen[name] = max(units, key=lambda unit: (votes[unit], -units.index(unit)))
    unit_of.update(chosen)
    inferred += sum(1 for name in chosen if group_of[name] is None)
    frontier = set(chosen)

# the gates that reach no named register are the clock muxes, reset drivers and ties
unplaced = [name for name, group in group_of.items() if group is None and name not in unit_of]
for name in group_of:
    if group_of[name] is None:
        group_of[name] = unit_of.get(name, "clock")

# shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layer = {}
for number, name in enumerate([group[0] for group in groups] + ["core", "die", "macro", "pin", "mark", "text"]):
    layer[name] = layout.layer(number + 1, 0)

def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

def ring(outer, width):
    shape = db.DPolygon(outer)
    shape.insert_hole(outer.enlarged(-width, -width))
    return shape

def footprint(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return box(x, y, x + width, y + height)

def label(text, x, y, halign, valign):
    shape = db.DText(text, x, y)
    shape.halign, shape.valign = halign, valign
    top.shapes(layer["text"]).insert(shape)

left, center, right = db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignRight
bottom, middle, upper = db.VAlign.VAlignBottom, db.VAlign.VAlignCenter, db.VAlign.VAlignTop

counts = collections.Counter()
for name, group in group_of.items():
    top.shapes(layer[group]).insert(footprint(*cells[name]))
    counts[group] += 1

row_pitch = sorted({row[1] for row in rows})[1] - min(row[1] for row in rows)
core = box(min(row[0] for row in rows), min(row[1] for row in rows),
           max(row[2] for row in rows), max(row[1] for row in rows) + row_pitch)
top.shapes(layer["core"]).insert(ring(core, 0.4))
die_box = box(*die)
top.shapes(layer["die"]).insert(ring(die_box, 0.6))

# macros, numbered by context slice and by client
for name, cell in macros.items():
    outline = footprint(*cell)
    top.shapes(layer["macro"]).insert(outline)
    number = re.search(r"g_macro\[(\d+)\]", name) or re.search(r"g_client\[(\d+)\]", name)
    label(number.group(1), outline.center().x, outline.center().y, center, middle)

# marked cells, each in a ring that stays visible at the picture's scale
marked = []
if arguments.mark:
    with open(arguments.mark) as marks:
        for line in marks:
            words = line.split()
            if len(words) == 2 and words[0] == "cell":
                if words[1] not in cells:
                    sys.exit("floorplan picture: %s marks %s, which the DEF lacks" % (arguments.mark, words[1]))
                marked.append(words[1])
    if not marked:
        sys.exit("floorplan picture: %s marks no cell" % arguments.mark)
for name in marked:
    center_point = footprint(*cells[name]).center()
    top.shapes(layer["mark"]).insert(ring(box(center_point.x - 2.5, center_point.y - 2.5,
                                              center_point.x + 2.5, center_point.y + 2.5), 0.6))

# pins as ticks outside the die, and a name for each group of ports along an edge
port_groups = [("slot", "slot"), ("tile_a", "tile a"), ("tile_b", "tile b"), ("tile_c", "tile c"),
               ("tx_clk_a", "tile a"), ("tx_clk_b", "tile b"), ("tx_clk_c", "tile c"),
               ("rst_tx_a", "tile a"), ("rst_tx_b", "tile b"), ("rst_tx_c", "tile c"),
               ("mgmt", "management"), ("reg_clk", "management"), ("rst_reg", "management"),
               ("stat", "status"), ("scan", "scan"), ("core_clk", "core clock"), ("rst_core", "core clock")]
tick = 2.0
spans = collections.defaultdict(list)
for name, position in pins:
    if position is None or name in ("VDD", "VSS"):
        continue
    x, y = position
    if x <= die_box.left + 1:
        edge, mark, place = "west", box(die_box.left - tick, y - 0.15, die_box.left, y + 0.15), y
    elif x >= die_box.right - 1:
        edge, mark, place = "east", box(die_box.right, y - 0.15, die_box.right + tick, y + 0.15), y
    elif y <= die_box.bottom + 1:
        edge, mark, place = "south", box(x - 0.15, die_box.bottom - tick, x + 0.15, die_box.bottom), x
    else:
        edge, mark, place = "north", box(x - 0.15, die_box.top, x + 0.15, die_box.top + tick), x
    top.shapes(layer["pin"]).insert(mark)
    port_group = next((text for prefix, text in port_groups if name.startswith(prefix)), None)
    if port_group:
        spans[(edge, port_group)].append(place)

for (edge, text), places in spans.items():
    along = (min(places) + max(places)) / 2
    if edge == "west":
        label(text, die_box.left - tick - 1, along, right, middle)
    elif edge == "east":
        label(text, die_box.right + tick + 1, along, left, middle)
    elif edge == "south":
        label(text, along, die_box.bottom - tick - 1, center, upper)
    else:
        label(text, along, die_box.top + tick + 1, center, bottom)

# legend in three columns below the die
margin = 24.0
entries = [(group[0], group[1]) for group in groups] + [("macro", "macros, by context slice and by client")]
if marked:
    entries += [(None, None), ("mark", arguments.mark_text)]
columns = 3
legend_top = die_box.bottom - 12
for index, (key, text) in enumerate(entries):
    if key is None:
        continue
    x = die_box.left - margin + 4 + (index % columns) * (die_box.width() + 2 * margin) / columns
    y = legend_top - (index // columns) * 9
    top.shapes(layer[key]).insert(box(x, y - 5, x + 7, y))
    label(text, x + 9, y - 2.5, left, middle)
world = box(die_box.left - margin, legend_top - 9 * ((len(entries) + columns - 1) // columns) - 2,
            die_box.right + margin, die_box.top + 12)

# drawing, the last layer on top
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {group[0]: (group[2], group[2], 0) for group in groups}
styles.update({"core": (0x999999, 0x999999, 0), "die": (0, 0, 0), "macro": (0, 0xeeeeee, 2), "pin": (0, 0, 0),
               "mark": (0xdd0000, 0xdd0000, 0), "text": (0, 0, 0)})
for name in layer:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % layout.get_info(layer[name]).layer
    node.frame_color, node.fill_color, node.width = styles[name]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-point-mode", "false")
view.set_config("default-font-size", "1")
view.max_hier()
height = int(round(arguments.width * world.height() / world.width()))
view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, world, False)

# a text chunk after the header says what made the picture
with open(arguments.output, "rb") as picture:
    data = picture.read()
note = b"Comment\0generated by flow/floorplan_picture.py from " + os.path.basename(arguments.def_file).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(arguments.output, "wb") as picture:
    picture.write(data[:33] + chunk + data[33:])

print("floorplan picture: %s, %d x %d px" % (arguments.output, arguments.width, height))
for key, text, colour, pattern in groups:
    print("floorplan picture: %-30s %7d cells" % (text, counts[key]))
print("floorplan picture: %d gates took the unit of their neighbours, %d reached no named register, %d macros, %d pins"
      % (inferred, len(unplaced), len(macros), sum(1 for name, position in pins if name not in ("VDD", "VSS"))))
if marked:
    print("floorplan picture: %d cells marked from %s" % (len(marked), arguments.mark))
