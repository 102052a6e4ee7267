import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the first free spare inverter, one site to the right
site = block.getRows()[0].getSite().getWidth()
spare = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
             if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("INV")
             and inst.findITerm("Y").getNet() is None)
spare.setDoNotTouch(False)
x, y = spare.getLocation()
spare.setLocation(x + site, y)

design.writeDb(sys.argv[2])
print(f"eco2_edit_moved_spare: {spare.getName()} moved from {x} to {x + site}, written to {sys.argv[2]}")
