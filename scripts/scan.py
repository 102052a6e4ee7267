import re
import sys

import odb
from openroad import Design, Tech

# SDFH keeps DFFHQN's inverted output (QN = !D with SE low), so D, CLK and QN carry over unchanged
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$")
SYNC_FIRST_STAGE = re.compile(r"stage1")


def scan_enable_net(block):
    bterm = block.findBTerm("scan_en")
    if bterm is None:
        sys.exit("scan: no scan_en port")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, "scan_en")
        bterm.connect(net)
    return net


def replace(block, inst, master, scan_enable):
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    name = inst.getName()
    inst.rename(name + "_nonscan")
    scan = odb.dbInst_create(block, master, name)
    for pin in ("D", "CLK", "QN"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    # SI stays on the flop's own output until the chains are stitched
    if "QN" in nets:
        scan.findITerm("SI").connect(nets["QN"])
    else:
        scan.findITerm("SI").connect(scan_enable)
    odb.dbInst_destroy(inst)
    return scan


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = block.getDataBase()
    scan_enable = scan_enable_net(block)

    replaced = 0
    sync_first = 0
    others = []
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        match = FLOP.match(master.getName())
        if match is None:
            if not master.getName().startswith(("SDFH", "ICG")):
                others.append(f"{inst.getName()} ({master.getName()})")
            continue
        drive, vt = match.groups()
        scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        if scan_master is None:
            sys.exit(f"scan: no scan twin for {master.getName()}")
        scan = replace(block, inst, scan_master, scan_enable)
        replaced += 1
        if SYNC_FIRST_STAGE.search(scan.getName()):
            sync_first += 1
    if others:
        sys.exit(f"scan: flops without a scan twin: {', '.join(others[:10])}")

    design.evalTclString("global_connect")
    print(f"scan: {replaced} flops replaced by SDFH, SE on {scan_enable.getName()}, "
          f"{sync_first} synchroniser first stages, chains not stitched")
    design.writeDb(target)


main()
