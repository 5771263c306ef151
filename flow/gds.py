import os
import sys

import klayout.db as db

# the routed DEF with the kit's cell layouts merged in
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
allowed_empty = os.environ.get("EMPTY_CELLS", "").split()

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# absolute LEF paths, since the technology's own are relative to the DEF
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A macro's GDS brings its own copies of the kit's cells, whose shapes would
# be added a second time, and its own vias, whose names can clash with the
# level's vias of another size. Cells already drawn are emptied in the copy,
# and a clashing via is renamed after the macro.
part_file = os.environ["GDS_FILE"] + ".part.gds"
for path in gds_files:
    part = db.Layout()
    part.read(path)
    tops = part.top_cells()
    prefix = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
    for cell in part.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = prefix + "_" + cell.name
        else:
            cell.clear()
    part.write(part_file)
    layout.read(part_file)
os.remove(part_file)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        missing.append(cell.name)
if missing:
    print("gds: %d cells have no layout: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# no time stamp, so that an unchanged layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(os.environ["GDS_FILE"], save_options)
print("gds: %s with %d cells" % (os.environ["GDS_FILE"], merged.cells()))
