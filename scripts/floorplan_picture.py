# Floorplan picture for runs/floorplan.png

import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("window", "input window (u_window)", 0x4477AA),
    ("diag", "diagonal pass (u_diag)", 0xEE6677),
    ("axial", "axial pass (u_axial)", 0x228833),
    ("quad", "quad formatter (u_quad)", 0xCCBB44),
    ("regs", "AHB registers (u_regs)", 0xAA3377),
    ("bus_west", "west bus stage (bus_west)", 0x66CCEE),
    ("bus_east", "east bus stage (bus_east)", 0xEE7733),
    ("bus_repeater", "bus repeaters", 0x000000),
    ("clock", "clock tree and other cells", 0xA8A8A8),
]
DOMAINS = [
    ("pixel", "clk_pix pins", 0x332288),
    ("bus", "clk_mem bus pins", 0xCC3311),
    ("fabric", "clk_ahb pins", 0x882255),
    ("test", "scan and test pins", 0x808080),
]
MARK_LENGTH = 3.0
MARK_WIDTH = 0.35
PIN_GAP = 4.0
TEXT_FONT = 2
CHARACTER_WIDTH = 0.8

source, target = sys.argv[1], sys.argv[2]
caption = sys.argv[3] if len(sys.argv) > 3 else ""

# Read the shapes
records = {}
with open(source) as table:
    for number, line in enumerate(table, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in ("design", "die", "core", "region", "macro", "cell", "pin"):
            sys.exit(f"floorplan_picture: unparsed line {number}: {line.strip()}")
        records.setdefault(fields[0], []).append(fields[1:])
for kind in ("design", "die", "core", "macro", "cell", "pin"):
    if kind not in records:
        sys.exit(f"floorplan_picture: no {kind} in {source}")
design, database = records["design"][0]
die = db.DBox(*map(float, records["die"][0]))
core = db.DBox(*map(float, records["core"][0]))
print(f"floorplan_picture: {len(records['cell'])} cells, {len(records['macro'])} SRAMs, {len(records['pin'])} pins")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {}
styles = {}


def layer(name, fill, frame=None, pattern=0, width=1, style=0):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        styles[len(layers)] = (fill, fill if frame is None else frame, pattern, width, style)
    return top.shapes(layers[name])


# Keep the labels apart until the end, so that their layer is drawn over every shape
texts = []


def text(string, x, y, size, rotate=False, halign=db.HAlign.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = TEXT_FONT
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    texts.append(label)


def pin_label(names):
    bases = sorted({name.split("[")[0] for name in names})
    prefixes = {}
    for base in bases:
        prefixes.setdefault(base.split("_")[0], []).append(base)
    parts = []
    for prefix, members in prefixes.items():
        if len(members) > 1:
            parts.append(prefix + "_*")
        else:
            parts.append(members[0] + (f"[{len(names) - 1}:0]" if len(names) > 1 and len(prefixes) == 1 else ""))
    return ", ".join(parts)


# Draw the cells by unit, under everything else
# Cells of no unit take the clock tree's grey.
colours = {name: colour for name, _, colour in UNITS}
for name, _, colour in UNITS:
    layer(name, colour)
for unit, *box in records["cell"]:
    name = unit if unit in colours else "clock"
    layer(name, colours[name]).insert(db.DBox(*map(float, box)))

# Draw the outline, the core and the bus regions
layer("die", 0xFFFFFF, 0x000000, pattern=1, width=2).insert(db.DPolygon(die))
layer("core", 0xFFFFFF, 0x606060, pattern=1, style=2).insert(db.DPolygon(core))
for name, *box in records.get("region", []):
    layer("region " + name, 0xFFFFFF, colours.get(name, 0x000000), pattern=1, width=2, style=2).insert(
        db.DPolygon(db.DBox(*map(float, box))))

# Draw the SRAMs with their short names
for name, *box in records["macro"]:
    outline = db.DBox(*map(float, box[:4]))
    layer("sram", 0xF4F4F4, 0x000000, width=2).insert(outline)
    short = name.replace("u_window.u_", "").replace(".u_macro", "")
    text(short, outline.center().x + 1.5, outline.center().y, 4.5, rotate=True, halign=db.HAlign.HAlignCenter)

# Mark each pin on its edge, pointing out of the die
domains = {name: colour for name, _, colour in DOMAINS}
edges = {}
for name, edge, domain, x, y in records["pin"]:
    x, y = float(x), float(y)
    if domain not in domains:
        sys.exit(f"floorplan_picture: pin {name} has an unknown domain {domain}")
    mark = {
        "north": db.DBox(x - MARK_WIDTH / 2, die.top, x + MARK_WIDTH / 2, die.top + MARK_LENGTH),
        "south": db.DBox(x - MARK_WIDTH / 2, die.bottom - MARK_LENGTH, x + MARK_WIDTH / 2, die.bottom),
        "west": db.DBox(die.left - MARK_LENGTH, y - MARK_WIDTH / 2, die.left, y + MARK_WIDTH / 2),
        "east": db.DBox(die.right, y - MARK_WIDTH / 2, die.right + MARK_LENGTH, y + MARK_WIDTH / 2),
    }[edge]
    layer("pin " + domain, domains[domain]).insert(mark)
    edges.setdefault(edge, []).append((x if edge in ("north", "south") else y, name))

# Name each cluster of pins beside it
# Labels on the north and south edges that would overlap go to a second row.
PIN_TEXT = 3.2
for edge, pins in edges.items():
    pins.sort()
    clusters = [[pins[0]]]
    for pin in pins[1:]:
        if pin[0] - clusters[-1][-1][0] > PIN_GAP:
            clusters.append([])
        clusters[-1].append(pin)
    row_ends = [-1e9, -1e9]
    for cluster in clusters:
        label = pin_label([name for _, name in cluster])
        centre = (cluster[0][0] + cluster[-1][0]) / 2
        if edge in ("west", "east"):
            x = die.left - MARK_LENGTH - 2.5 if edge == "west" else die.right + MARK_LENGTH + 2.5
            text(label, x, centre, PIN_TEXT, rotate=True, halign=db.HAlign.HAlignCenter)
            continue
        half = len(label) * CHARACTER_WIDTH * PIN_TEXT / 2
        row = 0 if centre - half > row_ends[0] + 2 else 1
        row_ends[row] = centre + half
        offset = MARK_LENGTH + 2.5 + row * 4.5
        y = die.top + offset if edge == "north" else die.bottom - offset
        text(label, centre, y, PIN_TEXT, halign=db.HAlign.HAlignCenter)

# Write the title, the legend and the caption
TITLE_TEXT = 5.0
LEGEND_TEXT = 3.5
LEGEND_ROW = 6.5
text(f"{design} floorplan, die {die.width():.1f} x {die.height():.1f} um, north up", die.left, die.top + 18, TITLE_TEXT)
entries = [(label, colour) for _, label, colour in UNITS] + [("SRAM (fakeram_256x128)", 0xF4F4F4)]
entries += [(label, colour) for _, label, colour in DOMAINS]
columns = 3
legend_top = die.bottom - 17
for index, (label, colour) in enumerate(entries):
    x = die.left + (index % columns) * die.width() / columns
    y = legend_top - (index // columns) * LEGEND_ROW
    layer(f"legend {index}", colour, 0x000000).insert(db.DBox(x, y - 2, x + 5, y + 2))
    text(label, x + 7, y, LEGEND_TEXT)
bottom = legend_top - ((len(entries) - 1) // columns + 1) * LEGEND_ROW
text(f"From {caption or database}", die.left, bottom, LEGEND_TEXT)
labels = layer("labels", 0x000000)
for label in texts:
    labels.insert(label)

# Render
area = db.DBox(die.left - 12, bottom - 5, die.right + 12, die.top + 24)
width = 1200
height = round(width * area.height() / area.width())
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                   ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("default-text-size", "4")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, pattern, line_width, style = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    properties.line_style = style
    node.next()
view.save_image_with_options(target, width, height, 1, 2, 0, area, False)
print(f"floorplan_picture: wrote {target}, {width} x {height} pixels")
