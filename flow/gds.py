# GDS of a routed level from its DEF and the cells' own layouts, for
# klayout -zz -rd source=... -rd lefs=... -rd cells=... -rd tech=... -rd top=... -rd out=...
import os
import pya

# The LEF paths of a technology file count from the DEF's folder, and a DEF read from another
# folder silently loses its vias, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cells.split()]

layout = pya.Layout()
layout.read(source, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f'gds: no cell {top} in the DEF')

# every cell needs a layout of its own
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    raise SystemExit(f'gds: no layout for {len(empty)} cells: {", ".join(sorted(empty)[:10])}')

# Pin shapes of the top cell go on the drawing layer too, so that wires of a level above that
# end on a pin meet metal.
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = layout.layer(info)
    drawing = layout.layer(info.layer, 0)
    top_cell.shapes(drawing).insert(top_cell.shapes(pins))

layout.write(out)
print(f'gds: wrote {out} with {layout.cells()} cells')
