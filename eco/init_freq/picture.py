# klayout -zz -r picture.py -rd def_file=DEF -rd lefs=LIST -rd cells=LIST -rd png=PNG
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
top = layout.top_cell()

# a ring around each new cell, large enough to be seen on the whole partition
marker = layout.layer(db.LayerInfo(1000, 0, "patch"))
for line in open(cells):
    name, master, x, y = line.split()
    centre = db.DPoint(float(x), float(y))
    outer = db.DBox(centre.x - 12, centre.y - 12, centre.x + 12, centre.y + 12)
    inner = db.DBox(centre.x - 9, centre.y - 9, centre.x + 9, centre.y + 9)
    ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(marker).insert(ring)
view.add_missing_layers()

# cells read from LEF alone have no drawing, and their name frames would cover the routes
view.set_config("ghost-cells-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source.startswith("patch") or node.source.startswith("1000/0"):
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
        node.width = 2
    elif node.source.split("@")[0].endswith(("/1", "/2")) or "LABEL" in node.name or "PIN" in node.name:
        node.visible = False
    iterator.next()
view.max_hier()
view.zoom_fit()

box = top.dbbox()
scale = 1600 / max(box.width(), box.height())
view.save_image(png, max(200, int(box.width() * scale)), max(200, int(box.height() * scale)))
