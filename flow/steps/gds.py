import os
import sys
import klayout.db as db

# klayout -b -r flow/steps/gds.py -rd design=... -rd def_file=... -rd lef_files=... -rd gds_files=... -rd out_file=...
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF files by absolute path, since the technology's own list counts from the DEF's folder and a
# wrong count loses every via with only a warning
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The LEF abstracts are emptied and replaced by the cells' GDS. A partition's GDS brings the kit's cells
# again, so a later cell of the same name replaces the earlier one instead of adding to it.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Every cell that the DEF places needs its layout. Cells inside the kit's macros may be empty.
faults = []
for index in top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        faults.append("cell %s has no layout" % cell.name)
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        faults.append("cell %s is an orphan" % cell.name)

# vias of the routing, which the DEF names and the GDS must keep
with open(def_file) as lines:
    text = lines.read()
routed = text.count(" Via") + text.count(" via") + text.count(" VIA")
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
print("gds: %d via instances in %s, %d via references in the DEF" % (vias, design, routed))
if vias < 0.95 * routed:
    faults.append("the routing lost its vias")

for fault in faults:
    print("gds: FAIL " + fault)
if faults:
    sys.exit(1)
# no time stamps, so that the same layout gives the same file and the hand-off checksum holds
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print("gds: wrote " + out_file)
