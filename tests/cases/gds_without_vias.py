import sys
import klayout.db as db

# $PYTHON_EXE tests/cases/gds_without_vias.py IN.gds OUT.gds
# the layout with every via cell taken out, which leaves short wire ends under the minimum metal area
layout = db.Layout()
layout.read(sys.argv[1])
vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    sys.exit("gds_without_vias: %s has no via cells" % sys.argv[1])
layout.delete_cells(vias)
layout.write(sys.argv[2])
print("gds_without_vias: %d via cells taken out" % len(vias))
