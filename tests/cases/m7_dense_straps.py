import sys

import odb
from openroad import Design, Tech

# one VDD strap every 2 um on M7, about 45% of the tracks, which m7_share must report
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
layer = block.getDataBase().getTech().findLayer("M7")
net = block.findNet("VDD")
swire = odb.dbSWire_create(net, "ROUTED")
x = core.xMin() + 1000
while x + 544 < core.xMax():
    odb.dbSBox_create(swire, layer, x, core.yMin(), x + 544, core.yMax(), "STRIPE")
    x += 2000
design.writeDb(sys.argv[2])
