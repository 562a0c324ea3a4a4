# Stream the final DEF to GDS with the platform's KLayout technology, cells from the kit's own GDS
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader leaves empty cells for every LEF macro, and the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

placed = [output.cell(index) for index in output.cell(design).each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
orphans = [cell.name for cell in output.top_cells() if cell.name != design]
if empty or orphans:
    raise RuntimeError(f"gds: cells without layout {empty}, cells outside the top {orphans}")
output.write(gds_out)
print(f"gds: {output.cells()} cells written to {gds_out}")
