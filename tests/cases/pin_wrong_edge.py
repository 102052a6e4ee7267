import sys

import odb
from openroad import Design, Tech

# req_key[0] goes to the east edge, which check_floorplan must report
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
bterm = block.findBTerm("req_key[0]")
die = block.getDieArea()
for bpin in list(bterm.getBPins()):
    box = list(bpin.getBoxes())[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    center = (box.yMin() + box.yMax()) // 2
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - width, center - height // 2, die.xMax(), center + height // 2)
    moved.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
