import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
net = block.findNet("VDD")
for swire in net.getSWires():
    straps = [box for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "TopMetal1"]
    if straps:
        break
else:
    sys.exit("no TopMetal1 strap on VDD")

strap = straps[0]
shift = block.getDbUnitsPerMicron()
moved_x = strap.xMin() / shift
odb.dbSBox.create(swire, strap.getTechLayer(), strap.xMin() + shift, strap.yMin(), strap.xMax() + shift, strap.yMax(),
                  strap.getWireShapeType())
odb.dbSBox.destroy(strap)
odb.write_db(db, sys.argv[2])
print(f"VDD strap at x {moved_x:.2f} um moved by 1 um")
