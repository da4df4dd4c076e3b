# klayout -zz -r scripts/picture.py -rd def_file=DEF -rd lefs=LIST -rd png=PNG [-rd cells=LIST -rd width=PIXELS]
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [line.strip() for line in open(lefs) if line.strip()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()

# a red ring around each cell of a list (name, master, x and y in um), large enough to be seen on the whole
# block
marker = None
if "cells" in globals():
    marker = layout.layer(db.LayerInfo(1000, 0, "marked"))
    for line in open(cells):
        name, master, x, y = line.split()
        outer = db.DBox(float(x) - 12, float(y) - 12, float(x) + 12, float(y) + 12)
        inner = outer.enlarged(-3, -3)
        ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        layout.top_cell().shapes(marker).insert(ring)
    view.add_missing_layers()

# cells read from LEF alone have no drawing, and their name frames would cover the routes
view.set_config("ghost-cells-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if marker is not None and node.layer_index() == marker:
        node.fill_color = node.frame_color = 0xff0000
        node.dither_pattern = 0
    elif node.source.split("@")[0].endswith(("/1", "/2")) or "LABEL" in node.name or "PIN" in node.name:
        node.visible = False
    iterator.next()
view.max_hier()
view.zoom_fit()

box = layout.top_cell().dbbox()
scale = float(globals().get("width", 1000)) / max(box.width(), box.height())
view.save_image(png, max(200, int(box.width() * scale)), max(200, int(box.height() * scale)))
