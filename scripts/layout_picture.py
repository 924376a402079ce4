import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in macros]
width = int(globals().get("width", 1600))

# CELL SIZES
# The reader keeps no geometry of the library cells, so their boxes come from
# the LEF SIZE statements.
sizes = {}
for path in lef_files[1:]:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

# READ DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.produce_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_placement_blockages = True
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "inst"
design = pya.Layout()
design.read(source, options)
top = design.top_cell()
dbu = design.dbu


def layer_shapes(name):
    index = design.find_layer(pya.LayerInfo(name))
    return [] if index is None else list(top.shapes(index).each())


die = layer_shapes("OUTLINE")[0].bbox()

# INSTANCES
# Fill and decap cells are left out of the density, since after fill they
# cover every free site.
BIN = 10.0
bin_size = round(BIN / dbu)
columns = die.width() // bin_size + 1
rows = die.height() // bin_size + 1
occupied = [[0.0] * rows for _ in range(columns)]
placed_macros = []
for inst in top.each_inst():
    master = design.cell(inst.cell_index).name
    if master not in sizes:
        continue
    size_x, size_y = sizes[master]
    box = pya.Box(0, 0, round(size_x / dbu), round(size_y / dbu)).transformed(inst.trans)
    if master in macros:
        placed_macros.append((str(inst.property("inst")), box))
    elif not re.match(r"sg13g2_(fill|decap)_", master):
        centre = box.center()
        occupied[(centre.x - die.left) // bin_size][(centre.y - die.bottom) // bin_size] += box.area()

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("boonville_shp")
shades = [0xedf0f5, 0xd9dfea, 0xc2cbdc, 0xa9b6cd, 0x8fa0bd, 0x7588ab]
macro_colours = {"win": 0x7fa7dc, "luma": 0x86c99a, "chroma": 0xe99a8f, "gain": 0xf0c56e}
styles = []


def add_layer(number, name, fill, frame, pattern=0, line=1):
    styles.append((number, name, fill, frame, pattern, line))
    return picture.layer(number, 0, name)


density_layers = [add_layer(10 + level, f"density {level}", colour, colour) for level, colour in enumerate(shades)]
keepout_layer = add_layer(30, "keep-out", 0xb0b0b0, 0x606060, pattern=5, line=1)
grid_layer = add_layer(40, "TopMetal1 grid", 0xc8a060, 0xc8a060, line=1)
macro_layers = {kind: add_layer(50 + index, kind, colour, 0x303030)
                for index, (kind, colour) in enumerate(macro_colours.items())}
pin_colours = {"stream in": 0x1f8a3a, "stream out": 0xc0392b, "ring in": 0x7b3fa0, "ring out": 0x7b3fa0,
               "TAP and scan": 0x2c6fb0, "supply": 0x505050}
pin_layers = {group: add_layer(60 + index, group, colour, colour) for index, (group, colour) in enumerate(pin_colours.items())}
die_layer = add_layer(70, "die", 0x404040, 0x404040, pattern=1, line=2)
label_layer = add_layer(80, "labels", 0x202020, 0x202020, line=2)
FONT = 2    # the view's scalable sans-serif stroke font


def label(string, centre, rotation=pya.Trans.R0, height=30.0):
    text = pya.Text(string, pya.Trans(centre.x, centre.y) * rotation, round(height / dbu), FONT)
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(label_layer).insert(text)


# DENSITY
# Each bin is shaded by the cell area within the 3 x 3 bins around it.
for column in range(columns):
    for row in range(rows):
        around = [occupied[x][y] for x in range(column - 1, column + 2) for y in range(row - 1, row + 2)
                  if 0 <= x < columns and 0 <= y < rows]
        share = sum(around) / (len(around) * bin_size * bin_size)
        if share < 0.05:
            continue
        level = min(len(shades) - 1, int(share * len(shades)))
        x = die.left + column * bin_size
        y = die.bottom + row * bin_size
        canvas.shapes(density_layers[level]).insert(pya.Box(x, y, x + bin_size, y + bin_size))

# KEEP-OUT
# The only hard placement blockage is the south-west keep-out; the others are
# partial blockages along the macro rows.
keepout = None
for shape in layer_shapes("PLACEMENT_BLK"):
    if shape.bbox().left <= die.left + die.width() // 10 and shape.bbox().bottom <= die.bottom + die.height() // 10:
        keepout = shape.bbox()
if keepout is None:
    raise SystemExit(f"{source} has no placement blockage at the south-west corner")
canvas.shapes(keepout_layer).insert(keepout)
label("keep-out", keepout.center(), height=24.0)

# SUPPLY GRID
# Each TopMetal1 strap becomes its centre line, one pixel wide. The view
# draws lines over every fill, so the lines are cut where a macro is drawn.
lines = pya.Edges()
for shape in layer_shapes("TopMetal1"):
    box = shape.bbox()
    centre = box.center()
    if box.width() >= box.height():
        lines.insert(pya.Edge(box.left, centre.y, box.right, centre.y))
    else:
        lines.insert(pya.Edge(centre.x, box.bottom, centre.x, box.top))
covered = pya.Region([box for _, box in placed_macros])
canvas.shapes(grid_layer).insert(lines.outside_part(covered))

# MACROS
for name, box in placed_macros:
    short = re.sub(r"^u_mem_|\.u_macro$", "", name)
    kind = short.split("_")[0]
    canvas.shapes(macro_layers.get(kind, macro_layers["win"])).insert(box)
    label(short, box.center())

# PINS
interfaces = [("stream in", r"s_axis_|clk$|rst_n$"), ("stream out", r"m_axis_"), ("ring in", r"ring_(clk|rst_n|in_)"),
              ("ring out", r"ring_out_"), ("TAP and scan", r"jtag_|test_mode|scan_"), ("supply", r"VDD|VSS")]
marker = round(12 / dbu)
spread = {}
for layer_name in ("Metal2.LABEL", "Metal3.LABEL", "TopMetal1.LABEL"):
    for shape in layer_shapes(layer_name):
        name = shape.text.string
        group = next(group for group, pattern in interfaces if re.match(pattern, name))
        x = min(max(shape.text.x, die.left + marker), die.right - marker)
        y = min(max(shape.text.y, die.bottom + marker), die.top - marker)
        canvas.shapes(pin_layers[group]).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))
        spread.setdefault(group, []).append(pya.Point(x, y))

# EDGE LABELS
gap = round(36 / dbu)
for group, points in spread.items():
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    middle = pya.Point((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
    if group == "stream in":
        label(group, pya.Point(die.left - gap, middle.y), pya.Trans.R90, 36.0)
    elif group == "stream out":
        label(group, pya.Point(die.right + gap, middle.y), pya.Trans.R270, 36.0)
    elif group == "ring out":
        label(group, pya.Point(middle.x, die.top + gap), height=36.0)
north_west = spread["ring in"] + spread["TAP and scan"]
middle = (min(point.x for point in north_west) + max(point.x for point in north_west)) // 2
label("ring in, TAP and scan", pya.Point(middle, die.top + gap), height=36.0)

# SCALE
bar = round(500 / dbu)
canvas.shapes(label_layer).insert(pya.Box(die.right - bar, die.bottom - round(38 / dbu), die.right, die.bottom - round(32 / dbu)))
label("500 um", pya.Point(die.right - bar - round(90 / dbu), die.bottom - round(35 / dbu)), height=30.0)
canvas.shapes(die_layer).insert(die)

# RENDER
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, name, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
# A 2:1 frame with room for the edge labels.
margin = round(70 / dbu)
height = die.height() + 2 * margin
frame = pya.Box(die.center().x - height, die.bottom - margin, die.center().x + height, die.top + margin)
view.zoom_box(pya.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
view.save_image(out, width, width // 2)
