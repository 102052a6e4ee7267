import sys

from openroad import Design, Tech

# the first flop of the pclk chain is clocked from clk_core's tree, so its chain holds two clocks
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def first_flop(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    for depth in range(10):
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        buffers = [iterm.getInst() for iterm in net.getITerms() if not iterm.isOutputSignal()]
        net = [iterm.getNet() for iterm in buffers[0].getITerms() if iterm.isOutputSignal()][0]
    sys.exit("chain_two_clocks: no flop at the start of the chain")


pclk_flop = first_flop(15)
core_flop = first_flop(0)
pclk_flop.findITerm("CLK").connect(core_flop.findITerm("CLK").getNet())
print(f"chain_two_clocks: {pclk_flop.getName()} now on the clock net of {core_flop.getName()}")
design.writeDb(sys.argv[2])
