import re
import pya

# inputs
# KLayout passes the settings of the make rule as global variables.
def_file = globals()["def_file"]
image_file = globals()["image_file"]
lef_files = globals()["lef_files"].split()
image_width = int(globals().get("image_width", "800"))

# unit groups, by the first part of the instance name
groups = [
    ("core ingress", r"u_ingress\d", "#4e79a7"),
    ("request column", r"u_req_column\d", "#f28e2b"),
    ("response column", r"u_rsp_column\d", "#59a14f"),
    ("response egress", r"u_egress\d", "#b07aa1"),
    ("L2 arbiter", r"u_l2_arbiter", "#edc948"),
    ("register port", r"u_reg_port", "#76b7b2"),
    ("buffers from repair", r"(rebuffer|load_slew|max_length|input|output|remap)\d", "#c8c8c8"),
]
slice_color = "#ece3d6"
keepout_color = "#e15759"

# macro sizes
sizes = {}
for name in lef_files:
    macro = None
    for line in open(name):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# placed def
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
instances = []
keepouts = []
section = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            microns = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / microns for value in (words[2], words[3], words[6], words[7])]
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            found = component.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                instances.append((name.replace("\\", ""), master, float(x) / microns, float(y) / microns, orient))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            keepouts.append([float(value) / microns for value in (words[4], words[5], words[8], words[9])])

# layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(name, left, bottom, right, top_edge):
    top.shapes(layer(name)).insert(pya.DBox(left, bottom, right, top_edge))


text_generator = pya.TextGenerator.default_generator()


def label(text, x, y, height, centred=True):
    region = text_generator.text(text, layout.dbu, height)
    shift = region.bbox().center() if centred else region.bbox().p1
    region.move(pya.Vector(int(x / layout.dbu) - shift.x, int(y / layout.dbu) - shift.y))
    top.shapes(layer("text")).insert(region)


box("die", *die)
layer("die")
for name, master, x, y, orient in instances:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "lsu_slice":
        box("slice", x, y, x + width, y + height)
        label(f"slice {name[len('u_slice'):]}", x + width / 2, y + height / 2, 22.0)
        continue
    for group, pattern, _ in groups:
        if re.match(pattern, name):
            box(group, x, y, x + width, y + height)
            break
for left, bottom, right, top_edge in keepouts:
    box("keep-out", left, bottom, right, top_edge)

# legend below the die
legend = [(group, color) for group, _, color in groups] + [("keep-out", keepout_color)]
column_width = (die[2] - die[0]) / 4
for index, (name, _) in enumerate(legend):
    x = die[0] + (index % 4) * column_width
    y = die[1] - 30.0 - (index // 4) * 28.0
    box(name, x, y, x + 16.0, y + 16.0)
    label(name, x + 24.0, y + 1.0, 15.0, centred=False)

# drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "floorplan"
colors = {group: color for group, _, color in groups}
colors.update({"slice": slice_color, "keep-out": keepout_color, "die": "#000000", "text": "#000000"})
for name, number in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@1"
    color = int(colors[name][1:], 16)
    properties.fill_color = color
    properties.frame_color = 0x9c755f if name == "slice" else color
    properties.dither_pattern = {"die": 1, "keep-out": 5}.get(name, 0)
    properties.width = 2 if name in ("die", "slice", "keep-out") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
image_height = int(image_width * bounds.height() / bounds.width())
view.save_image(image_file, image_width, image_height)
