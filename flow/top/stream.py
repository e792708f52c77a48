# eac_top GDS: the routed DEF with the kit's cells and the partition's GDS.
# KLayout adds a cell read a second time to the one of the same name, so the
# partition's copies of the kit cells would draw every standard cell twice,
# and a via of the top that shares a name with one of the partition's would
# take both shapes. The partition's kit cells are therefore emptied before it
# is read, and the top's vias of a shared name renamed.
import klayout.db as db

tech = db.Technology()
tech.load(tech_file)
layout = db.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)

part = db.Layout()
part.read(part_gds)
part_names = {cell.name for cell in part.each_cell()}

# Cells of the DEF other than the top and its vias are LEF abstracts.
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        if cell.name in part_names:
            cell.name = f"{design_name}_{cell.name}"
        continue
    cell.clear()

for path in kit_gds.split():
    layout.read(path)

kit_names = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for cell in part.each_cell():
    if cell.name in kit_names and cell.name != part_name:
        cell.clear()
stripped = out_file + ".part.gds"
part.write(stripped)
layout.read(stripped)

# Every cell that the DEF places must now have a layout.
empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()
         and not layout.cell(cell).name.startswith(allow_empty)]
if empty:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(empty))}")

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)
output.write(out_file)
print(f"stream: {out_file} written, {part_name} from {part_gds}")
