# klayout -zz -r scripts/handoff_gds.py -rd gds=TOP.gds -rd design=TOP -rd block=NAME -rd count=N -rd out=OUT.gds
# The top's layout with each hardened block left as an empty cell of its own name, so that the block's
# layout can be merged in later under that name.
import sys
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.cell(design)
placeholder = layout.cell(block)
if top is None or placeholder is None:
    print(f"ERROR {gds} has no cell {design if top is None else block}")
    sys.exit(1)

placements = sum(1 for inst in top.each_inst() if inst.cell_index == placeholder.cell_index())
if placements != int(count):
    print(f"ERROR {design} places {block} {placements} times, not {count}")
    sys.exit(1)
if placeholder.is_empty():
    print(f"ERROR {block} is already empty in {gds}")
    sys.exit(1)

# cells that only the block uses go with it, those that the top uses too stay
before = len(top.called_cells())
placeholder.prune_subcells()
placeholder.clear_shapes()
layout.write(out)
print(f"wrote {out}: {block} empty at {placements} places, {before - len(top.called_cells())} of {before} cells removed")
