# klayout -zz -r scripts/picture.py -rd def_file=DEF -rd lefs=LIST -rd png=PNG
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

# cells read from LEF alone have no drawing, and their name frames would cover the routes
view.set_config("ghost-cells-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source.split("@")[0].endswith(("/1", "/2")) or "LABEL" in node.name or "PIN" in node.name:
        node.visible = False
    iterator.next()
view.max_hier()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
scale = 1000 / max(box.width(), box.height())
view.save_image(png, max(200, int(box.width() * scale)), max(200, int(box.height() * scale)))
