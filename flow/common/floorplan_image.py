# Floorplan picture of the routed top, without the supply grid

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, lef_file, image_file = sys.argv[1:5]

source = db.Layout()
source.read(gds_file)
top = source.top_cells()[0]
dbu = source.dbu

# Register file outlines
# The register files have an empty GDS cell, so their size is read from the LEF.
macro_sizes = {}
with open(lef_file) as stream:
    lef = stream.read()
for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S):
    macro_sizes[name] = db.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
if not macro_sizes:
    sys.exit(f"floorplan_image: no macro size in {lef_file}")

# Instance names and clock routes from the DEF
def_units = 1000
placements = {}
clock_routes = {}
with open(def_file) as stream:
    section = None
    net = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            def_units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words:
            position = words.index("FIXED")
            placements[(words[2], int(words[position + 2]), int(words[position + 3]))] = words[1]
        elif section == "NETS":
            if words[0] == "-":
                net = [words[1], line]
            elif net is not None:
                net[1] += line
            if net is not None and line.rstrip().endswith(";"):
                if "+ USE CLOCK" in net[1]:
                    clock_routes[net[0]] = net[1]
                net = None

def_scale = 1.0 / (def_units * dbu)
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def route_paths(route, width):
    paths = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", route)[1:]:
        if "RECT" in segment:
            continue
        points = []
        x = y = 0
        for word_x, word_y in point_pattern.findall(segment):
            x = x if word_x == "*" else int(word_x)
            y = y if word_y == "*" else int(word_y)
            points.append(db.Point(round(x * def_scale), round(y * def_scale)))
        if len(points) > 1:
            paths.append(db.Path(points, width, width // 2, width // 2))
    return paths


# Signal shapes
# Only the wires of the signal routing width are kept, which leaves out every supply stripe
# from M5 up. The M1 and M2 rails have the signal width, but they run along the row
# boundaries (multiples of the 0.27 um row height), where no signal track lies.
signal_widths = {20: 0.018, 30: 0.018, 40: 0.024, 50: 0.024, 60: 0.032, 70: 0.032}
row_height = round(0.27 / dbu)
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
boundary = source.layer(235, 0)

picture = db.Layout()
picture.dbu = dbu
layer_names = ["spine_area", "area", "spine_wire", "wire", "spine_logic", "logic",
               "macro", "trunk", "outline", "text"]
layers = {name: picture.layer(index, 0) for index, name in enumerate(layer_names, 1)}


def copy_level(cell, target, prefix):
    for shape in cell.shapes(boundary).each():
        target.shapes(layers[prefix + "area"]).insert(shape.box)
    for number, width in signal_widths.items():
        index = source.find_layer(number, 0)
        if index is None:
            continue
        width = round(width / dbu)
        for shape in cell.shapes(index).each():
            if not shape.is_path() or shape.path_width != width:
                continue
            box = shape.bbox()
            if number == 20 and box.height() == width and box.center().y % row_height == 0:
                continue
            target.shapes(layers[prefix + "wire"]).insert(shape.path)
    for inst in cell.each_inst():
        name = inst.cell.name
        if standard.search(name):
            if not physical.match(name):
                target.shapes(layers[prefix + "logic"]).insert(inst.bbox())
        elif name in macro_sizes:
            target.shapes(layers["macro"]).insert(macro_sizes[name].transformed(inst.cplx_trans))


picture_top = picture.create_cell(top.name)
copy_level(top, picture_top, "spine_")

# Partitions
text_height = 8.0
partitions = {}
for inst in top.each_inst():
    cell = inst.cell
    if standard.search(cell.name) or cell.shapes(boundary).is_empty():
        continue
    if cell.name not in partitions:
        partitions[cell.name] = picture.create_cell(cell.name)
        copy_level(cell, partitions[cell.name], "")
    picture_top.insert(db.CellInstArray(partitions[cell.name].cell_index(), inst.cplx_trans))
    box = inst.bbox()
    picture_top.shapes(layers["outline"]).insert(box)

    # The vector font has no underscore, so u_channel3 is written as channel 3.
    origin = inst.trans.disp
    name = placements.get((cell.name, round(origin.x / def_scale), round(origin.y / def_scale)), cell.name)
    label = db.Text(re.sub(r"^u_channel(\d+)$", r"channel \1", name), box.center().x, box.top + round(2.0 / dbu))
    label.size = round(text_height / dbu)
    label.font = 2
    label.halign = db.HAlign.HAlignCenter
    picture_top.shapes(layers["text"]).insert(label)
if not partitions:
    sys.exit(f"floorplan_image: no partition in {gds_file}")
if all(cell.shapes(layers["macro"]).is_empty() for cell in partitions.values()):
    sys.exit(f"floorplan_image: no macro of {lef_file} in the partitions")

# Clock trunk
# These are the port nets and the buffer chains of the spine tree, up to each tap.
trunk_pattern = re.compile(r"^(clk_core|hclk|spine_(clk_core|hclk)_(root|\d+)_net)$")
trunk_nets = [name for name in clock_routes if trunk_pattern.match(name)]
if not trunk_nets:
    sys.exit(f"floorplan_image: no clock trunk net in {def_file}")
for name in trunk_nets:
    for path in route_paths(clock_routes[name], round(0.9 / dbu)):
        picture_top.shapes(layers["trunk"]).insert(path)

# Legend
die = top.bbox()
legend = [
    ("logic", "partition logic"),
    ("macro", "register file 128x64"),
    ("spine_logic", "top logic"),
    ("spine_wire", "top signal routing"),
    ("trunk", "clock trunk"),
]
x = die.left
y = die.bottom - round(14.0 / dbu)
for layer, text in legend:
    swatch = db.Box(x, y, x + round(12.0 / dbu), y + round(text_height / dbu))
    picture_top.shapes(layers[layer]).insert(swatch)
    label = db.Text(text, swatch.right + round(3.0 / dbu), y)
    label.size = round(text_height / dbu)
    label.font = 2
    picture_top.shapes(layers["text"]).insert(label)
    x = swatch.right + round((len(text) * 0.75 * text_height + 14.0) / dbu)

# Rendering
# Fill, frame, frame width and stipple (0 solid, 1 hollow) of each layer, the last on top
styles = {
    "spine_area": (0xf6f6f0, 0x404040, 1, 0),
    "area": (0xe8edf5, 0xe8edf5, 0, 0),
    "spine_wire": (0x9ccfae, 0x9ccfae, 0, 0),
    "wire": (0xb4c4de, 0xb4c4de, 0, 0),
    "spine_logic": (0x2e8b57, 0x2e8b57, 0, 0),
    "logic": (0x5578b0, 0x5578b0, 0, 0),
    "macro": (0xf0a030, 0x7a4800, 1, 0),
    "trunk": (0xc00000, 0xc00000, 0, 0),
    "outline": (0x000000, 0x000000, 2, 1),
    "text": (0x202020, 0x202020, 0, 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name in layer_names:
    fill, frame, width, stipple = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)

window = die.to_dtype(dbu).enlarged(3.0, 3.0)
window.top += text_height + 3.0
window.bottom -= text_height + 9.0
width_px = 1200
height_px = round(width_px * window.height() / window.width())
view.save_image_with_options(image_file, width_px, height_px, 0, 2, 0, window, False)
print(f"floorplan_image: {image_file}, {len(partitions)} partition cell, {len(trunk_nets)} clock trunk nets")
