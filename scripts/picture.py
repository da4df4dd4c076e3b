# klayout -zz -r scripts/picture.py -rd def_file=DEF -rd lefs=LIST -rd png=PNG
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [line.strip() for line in open(lefs) if line.strip()]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 700)
