import re
import sys

from openroad import Design, Tech

PIN_BLOCK = "pin table"
CHAIN_BLOCK = "scan chain table"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
TRANSPARENT = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")
CLOCKS = ("clk_core", "pclk")
EDGE_ORDER = ["west", "north", "east", "south"]
EDGE_TITLES = {
    "west": "West edge, south to north",
    "north": "North edge, west to east",
    "east": "East edge, south to north",
    "south": "South edge, west to east",
}


def fail(message):
    sys.exit(f"integration_tables: {message}")


def split_name(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(box, die):
    touches = []
    if box.xMin() == die.xMin():
        touches.append("west")
    if box.xMax() == die.xMax():
        touches.append("east")
    if box.yMin() == die.yMin():
        touches.append("south")
    if box.yMax() == die.yMax():
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def input_registered(net, seen=None):
    # every load reached through buffers and inverters is the data or scan input of a flop
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return False
    seen.add(net.getId())
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        return False
    for iterm in loads:
        master = iterm.getInst().getMaster().getName()
        if FLOP.match(master) and iterm.getMTerm().getName() in ("D", "SI"):
            continue
        if TRANSPARENT.match(master):
            output = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
            if output is not None and input_registered(output.getNet(), seen):
                continue
        return False
    return True


def output_source(net):
    # what drives the pin through buffers and inverters: a flop, a tie cell or logic
    for _ in range(32):
        if net is None:
            return "logic"
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "logic"
        master = driver.getInst().getMaster().getName()
        if FLOP.match(master):
            return "flop"
        if TIE.match(master):
            return "constant"
        if not TRANSPARENT.match(master):
            return "logic"
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return "logic"


def source(bterm):
    if bterm.getIoType() == "OUTPUT":
        return output_source(bterm.getNet())
    return "flop" if input_registered(bterm.getNet()) else "logic"


def signal_pins(block, dbu):
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = list(bterm.getBPins())
        if len(bpins) != 1 or len(list(bpins[0].getBoxes())) != 1:
            fail(f"{bterm.getName()} has {len(bpins)} pins, one box expected")
        box = list(bpins[0].getBoxes())[0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"{bterm.getName()} does not touch exactly one die edge")
        along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        across = box.xMax() - box.xMin() if edge in ("west", "east") else box.yMax() - box.yMin()
        width = box.yMax() - box.yMin() if edge in ("west", "east") else box.xMax() - box.xMin()
        base, index = split_name(bterm.getName())
        pins.append({
            "name": bterm.getName(), "base": base, "index": index, "edge": edge,
            "layer": box.getTechLayer().getName(), "position": along / dbu,
            "width": width / dbu, "depth": across / dbu, "direction": bterm.getIoType().lower(),
            "source": source(bterm),
        })
    return pins


def port_rows(pins):
    # one row per port, buses folded, in the order in which they meet the edge
    groups = {}
    for pin in pins:
        groups.setdefault((pin["edge"], pin["base"]), []).append(pin)
    rows = []
    for (edge, base), members in groups.items():
        indexes = [pin["index"] for pin in members if pin["index"] is not None]
        label = f"``{base}[{max(indexes)}:{min(indexes)}]``" if indexes else f"``{base}``"
        positions = [pin["position"] for pin in members]
        flops = sum(pin["source"] == "flop" for pin in members)
        constants = sum(pin["source"] == "constant" for pin in members)
        if base in CLOCKS:
            register = "clock"
        elif flops == len(members):
            register = "yes"
        elif flops + constants == len(members):
            register = f"yes, {constants} constant"
        elif flops == 0:
            register = "no"
        else:
            register = f"{flops} of {len(members)}"
        rows.append({
            "register": register,
            "edge": edge, "label": label, "count": len(members), "direction": members[0]["direction"],
            "layers": ", ".join(sorted({pin["layer"] for pin in members})),
            "low": min(positions), "high": max(positions),
        })
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def span(low, high):
    return f"{low:.3f}" if abs(high - low) < 1e-6 else f"{low:.3f} to {high:.3f}"


def supply_rows(block, dbu):
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rows.append([f"``{bterm.getName()}``", box.getTechLayer().getName(),
                             f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}", f"{(box.xMax() - box.xMin()) / dbu:.3f}",
                             span(box.yMin() / dbu, box.yMax() / dbu)])
    if not rows:
        fail("no supply pins")
    return sorted(rows, key=lambda row: float(row[2]))


def follow(net, seen):
    # scan inputs and scan_out ports reached from a net through buffers and inverters
    flops, ports = [], []
    if net is None or net.getId() in seen:
        return flops, ports
    seen.add(net.getId())
    ports.extend(bterm.getName() for bterm in net.getBTerms() if split_name(bterm.getName())[0] == "scan_out")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif TRANSPARENT.match(inst.getMaster().getName()):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            more_flops, more_ports = follow(output.getNet() if output else None, seen)
            flops.extend(more_flops)
            ports.extend(more_ports)
    return flops, ports


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
        clock_pins = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        net = (clock_pins or inputs)[0].getNet() if (clock_pins or len(inputs) == 1) else None
    fail(f"no clock port reaches {inst.getName()}")


def chain_rows(block):
    rows = []
    chained = set()
    for bterm in block.getBTerms():
        base, index = split_name(bterm.getName())
        if base != "scan_in":
            continue
        members = []
        flops, ports = follow(bterm.getNet(), set())
        while flops:
            if len(flops) != 1 or ports:
                fail(f"chain from {bterm.getName()} forks after {len(members)} flops")
            flop = flops[0]
            if flop.getName() in chained:
                fail(f"{flop.getName()} is on two chains")
            chained.add(flop.getName())
            members.append(flop)
            flops, ports = follow(flop.findITerm("QN").getNet(), set())
        if ports != [f"scan_out[{index}]"]:
            fail(f"chain from {bterm.getName()} ends at {ports or 'no port'}")
        if not members:
            fail(f"chain from {bterm.getName()} holds no flop")
        domains = {clock_port(flop) for flop in members}
        if len(domains) != 1:
            fail(f"chain {index} mixes {', '.join(sorted(domains))}")
        rows.append((index, domains.pop(), len(members)))
    flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    if len(chained) != flops:
        fail(f"{flops - len(chained)} scan flops are on no chain")
    return sorted(rows)


def replace_block(text, name, lines):
    begin, end = f".. {name} begin", f".. {name} end"
    pattern = re.compile(rf"^{re.escape(begin)}$.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"the document needs exactly one block from '{begin}' to '{end}'")
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + [end]), text)


def main():
    # with a block name, only the scan chain table is written, into that block
    if len(sys.argv) not in (3, 4):
        fail("usage: integration_tables.py DATABASE DOCUMENT [CHAIN_BLOCK]")
    source, document = sys.argv[1], sys.argv[2]
    chains_only = sys.argv[3] if len(sys.argv) == 4 else None
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    if chains_only:
        chains = chain_rows(block)
        text = replace_block(open(document).read(), chains_only, list_table(
            f"Scan chains with ECO 1 ({sum(row[2] for row in chains)} flops)", ["Chain", "Clock", "Flops"],
            [[str(index), f"``{clock}``", str(length)] for index, clock, length in chains]))
        with open(document, "w") as handle:
            handle.write(text)
        print(f"integration_tables: {len(chains)} scan chains written to {document}")
        return
    pins = signal_pins(block, dbu)
    if not pins:
        fail(f"no signal pins in {source}")

    lines = []

    # pin shapes
    shapes = {}
    for pin in pins:
        key = (pin["layer"], round(pin["width"], 3), round(pin["depth"], 3))
        shapes[key] = shapes.get(key, 0) + 1
    lines += list_table("Pin shapes", ["Layer", "Width (um)", "Depth from the die edge (um)", "Pins"],
                        [[layer, f"{width:.3f}", f"{depth:.3f}", str(count)]
                         for (layer, width, depth), count in sorted(shapes.items())])

    # signal pins by edge
    rows = port_rows(pins)
    for edge in EDGE_ORDER:
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["low"], row["label"]))
        if not members:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        count = sum(row["count"] for row in members)
        lines += list_table(f"{EDGE_TITLES[edge]} ({count} pins)",
                            ["Port", "Direction", "Pins", "Layers", f"{axis} (um)", "Flop at the pin"],
                            [[row["label"], row["direction"], str(row["count"]), row["layers"],
                              span(row["low"], row["high"]), row["register"]] for row in members])

    # supply pins
    lines += list_table("Supply pins", ["Net", "Layer", "x centre (um)", "Width (um)", "y (um)"],
                        supply_rows(block, dbu))

    # scan chains, traced from scan_in to scan_out
    chains = chain_rows(block)
    chain_lines = list_table(f"Scan chains ({sum(row[2] for row in chains)} flops)",
                             ["Chain", "Clock", "Flops"],
                             [[str(index), f"``{clock}``", str(length)] for index, clock, length in chains])

    text = open(document).read()
    text = replace_block(text, PIN_BLOCK, lines)
    text = replace_block(text, CHAIN_BLOCK, chain_lines)
    with open(document, "w") as handle:
        handle.write(text)
    print(f"integration_tables: {len(pins)} signal pins in {len(rows)} ports and {len(chains)} scan chains "
          f"written to {document}")


main()
