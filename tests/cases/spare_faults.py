import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
spares = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}
# the gates are dont_touch, which also bars these edits
for inst in spares.values():
    inst.setDoNotTouch(False)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(False)

# one input off its tie
gate = spares["spare_g05_nand2_0"]
gate.findITerm("A").disconnect()

# a grid group taken out
for name in [name for name in spares if name.startswith("spare_g12_")]:
    odb.dbInst_destroy(spares.pop(name))

# a spare flop on the pclk net
flop = spares["spare_g20_sdfh_1"]
flop.findITerm("CLK").disconnect()
flop.findITerm("CLK").connect(block.findBTerm("pclk").getNet())

# an inverter dropped into the halo of the first bank
bank = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
inverter = spares["spare_g30_inv_0"]
inverter.setLocation(bank.getBBox().xMax() + 100, bank.getBBox().yMin() + 5400)

design.writeDb(sys.argv[2])
print(f"spare_faults: wrote {sys.argv[2]}")
