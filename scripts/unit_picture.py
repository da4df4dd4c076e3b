# klayout -zz -r scripts/unit_picture.py -rd def_file=DEF -rd lefs=LIST -rd png=PNG
# the top's placed cells, coloured by group (hue) and unit (shade), over the outlines of the partitions
# and memories
import re
import klayout.db as db
import klayout.lay as lay

sizes = {}
for path in [line.strip() for line in open(lefs) if line.strip()]:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

hues = {"0": (214, 39, 40), "1": (31, 119, 180), "2": (44, 160, 44), "3": (148, 103, 189)}
units = ["buffer", "sync", "align", "strip", "deinterleave"]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


dbu = None
in_components = False
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pending = ""
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(line.split()[3])
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = db.DBox(numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    pending += line
    if not line.rstrip().endswith(";"):
        continue
    match = pattern.match(pending.replace("\n", " "))
    pending = ""
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("N", "S", "FN", "FS"):
        box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    else:
        box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + height, int(y) / dbu + width)
    group = re.match(r"u_group(\d)[./](?:u_)?([a-z]+)", name)
    if width * height > 10000:
        key = "block"
    elif group and group.group(2) in units:
        key = (group.group(1), group.group(2))
    elif name.startswith("u_arbiter"):
        key = "arbiter"
    else:
        continue
    top.shapes(layer_of(key)).insert(box)
top.shapes(layer_of("die")).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for key, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    if key in ("block", "die"):
        colour = 0x808080
        properties.dither_pattern = 1
    elif key == "arbiter":
        colour = 0x000000
        properties.dither_pattern = 0
    else:
        red, green, blue = hues[key[0]]
        shade = 0.45 + 0.55 * units.index(key[1]) / (len(units) - 1)
        colour = (int(red * shade) << 16) | (int(green * shade) << 8) | int(blue * shade)
        properties.dither_pattern = 0
    properties.fill_color = colour
    properties.frame_color = colour
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
scale = 1000 / max(die.width(), die.height())
view.save_image(png, max(200, int(die.width() * scale)), max(200, int(die.height() * scale)))
