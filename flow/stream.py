# klayout -zz -r flow/stream.py -rd design=NAME -rd def_file=DEF -rd lefs=LIST -rd gds_files=LIST -rd tech=LYT -rd out=GDS
import os
import re
import sys
import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [line.strip() for line in open(lefs) if line.strip()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the DEF gives cell outlines only; the cells' own layouts replace them. Vias made for this DEF take the
# design's name, so that a level above can merge this layout beside its own vias
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = design + "_" + cell.name
    else:
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [line.strip() for line in open(gds_files) if line.strip()]:
    print("merging", path)
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# the memories hold empty placeholder cells of their bit-cell kit
placeholders = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(placeholders, cell.name):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print("ERROR orphan cell %s" % cell.name)
        errors += 1
result.write(out)
print("wrote %s with %d errors" % (out, errors))
sys.exit(1 if errors else 0)
