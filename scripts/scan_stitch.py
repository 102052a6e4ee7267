import argparse
import json
import math
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^BUFx\d+[a-z]*_ASAP7_75t_(L|SL|R)$")
TIE = re.compile(r"^TIE(LO|HI)x\d_ASAP7_75t_(L|SL|R)$")
INVERTER_OR_BUFFER = re.compile(r"^(INV|BUF)x\d+[a-z]*_ASAP7_75t_(L|SL|R)$")
FIRST_STAGE = re.compile(r"(^|\.)stage1_reg$")
PORT_BUFFER = "BUFx2_ASAP7_75t_L"


def fail(message):
    sys.exit(f"stitch: {message}")


def plain(name):
    return name.replace("\\", "")


def tcl(design, command):
    # evalTclString drops a Tcl error without a word, so catch it and stop here
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command}: {design.evalTclString('set message')}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        clock_pins = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        if clock_pins:
            net = clock_pins[0].getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            fail(f"clock of {inst.getName()} passes {cell.getName()} ({cell.getMaster().getName()}), "
                 "which is neither a gate nor a buffer")
    return None


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Unit:
    # a synchroniser's two stages travel together so that stage1 feeds only stage2

    def __init__(self, flops, point):
        self.flops = flops
        self.point = point


def second_stage(first):
    # synthesis names the second stage after the synchroniser's output, so follow the wire
    net = first.findITerm("QN").getNet()
    if net is None:
        return None
    nets = [net]
    for iterm in loads(net):
        cell = iterm.getInst()
        if INVERTER_OR_BUFFER.match(cell.getMaster().getName()) and cell.findITerm("Y").getNet():
            nets.append(cell.findITerm("Y").getNet())
    seconds = {iterm.getInst() for net in nets for iterm in loads(net)
               if iterm.getMTerm().getName() == "D" and SCAN_FLOP.match(iterm.getInst().getMaster().getName())}
    return seconds.pop() if len(seconds) == 1 else None


def make_units(flops, points):
    members = set(inst.getName() for inst in flops)
    units = []
    grouped = set()
    for inst in flops:
        if not FIRST_STAGE.search(plain(inst.getName())):
            continue
        second = second_stage(inst)
        if second is None or second.getName() not in members or second.getName() in grouped:
            continue
        units.append(Unit([inst, second], points[second.getName()]))
        grouped.update((inst.getName(), second.getName()))
    for inst in flops:
        if inst.getName() not in grouped:
            units.append(Unit([inst], points[inst.getName()]))
    return units


def split_balanced(units, count, key):
    units = sorted(units, key=key)
    total = sum(len(unit.flops) for unit in units)
    groups = [[] for _ in range(count)]
    filled = 0
    index = 0
    for unit in units:
        boundary = round(total * (index + 1) / count)
        if filled >= boundary and index < count - 1:
            index += 1
        groups[index].append(unit)
        filled += len(unit.flops)
    return groups


def serpentine(units, strip, upward):
    if not units:
        return []
    base = min(unit.point[1] for unit in units)
    rows = {}
    for unit in units:
        rows.setdefault((unit.point[1] - base) // strip, []).append(unit)
    ordered = []
    for turn, row in enumerate(sorted(rows, reverse=not upward)):
        ordered.extend(sorted(rows[row], key=lambda unit: unit.point[0], reverse=turn % 2 == 1))
    return ordered


def path_length(units):
    return sum(distance(a.point, b.point) for a, b in zip(units, units[1:]))


def order_chain(units, start_left, strips):
    # a chain climbs one half of its column and comes down the other, so both ends lie at the south pins
    halves = split_balanced(units, 2, lambda unit: (unit.point[0], unit.point[1]))
    if not start_left:
        halves.reverse()
    best = None
    for strip in strips:
        ordered = serpentine(halves[0], strip, True) + serpentine(halves[1], strip, False)
        length = path_length(ordered)
        if best is None or length < best[0]:
            best = (length, ordered)
    return best[1]


def allocate(counts):
    total = sum(counts.values())
    shares = {domain: max(1, math.floor(CHAINS * count / total)) for domain, count in counts.items()}
    while sum(shares.values()) > CHAINS:
        domain = max(shares, key=lambda name: (shares[name], counts[name]))
        shares[domain] -= 1
    while sum(shares.values()) < CHAINS:
        domain = max(shares, key=lambda name: counts[name] / shares[name])
        shares[domain] += 1
    return shares


def port_point(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return centre(bterm.getBBox())


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        block = inst.getBlock()
        net = odb.dbNet_create(block, f"{plain(inst.getName())}_scan_{pin}")
        iterm.connect(net)
    return net


def scan_in_net(block, port):
    # reuse an input buffer that the placer put on the port, if there is one
    net = block.findBTerm(port).getNet()
    if net is None:
        net = odb.dbNet_create(block, port)
        block.findBTerm(port).connect(net)
    while True:
        sinks = loads(net)
        if len(sinks) != 1 or not BUFFER.match(sinks[0].getInst().getMaster().getName()):
            return net
        net = output_net(sinks[0].getInst(), "Y")


def remove_dead(net):
    while net is not None and not loads(net) and not net.getBTerms():
        source = driver(net)
        odb.dbNet_destroy(net)
        if source is None:
            return
        inst = source.getInst()
        upstream = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(inst)
        net = upstream[0] if len(upstream) == 1 else None


def connect_scan_out(block, port, net):
    bterm = block.findBTerm(port)
    port_net = bterm.getNet()
    if port_net is None:
        port_net = odb.dbNet_create(block, port)
        bterm.connect(port_net)
    source = driver(port_net)
    if source is not None and BUFFER.match(source.getInst().getMaster().getName()):
        buffer = source.getInst()
        tied = buffer.findITerm("A").getNet()
        buffer.findITerm("A").disconnect()
    else:
        tied = port_net if source is not None else None
        if source is not None:
            if not TIE.match(source.getInst().getMaster().getName()):
                fail(f"{port} is driven by {source.getInst().getName()}, not by a tie or a buffer")
            bterm.disconnect()
            port_net = odb.dbNet_create(block, f"{port}_scan")
            bterm.connect(port_net)
        master = block.getDataBase().findMaster(PORT_BUFFER)
        buffer = odb.dbInst_create(block, master, f"{port}_scan_buffer".replace("[", "_").replace("]", ""))
        x, y = centre(bterm.getBBox())
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("Y").connect(port_net)
    buffer.findITerm("A").connect(net)
    if tied is not None:
        source = driver(tied)
        if source is not None and not TIE.match(source.getInst().getMaster().getName()) \
                and not BUFFER.match(source.getInst().getMaster().getName()):
            fail(f"{port} was driven from {source.getInst().getName()}, which is not a constant")
        remove_dead(tied)


def trace(block, port_in, port_out):
    net = scan_in_net(block, port_in)
    seen = []
    while True:
        flops = [iterm.getInst() for iterm in loads(net)
                 if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(iterm.getInst().getMaster().getName())]
        if len(flops) > 1:
            fail(f"{net.getName()} feeds {len(flops)} scan inputs")
        if not flops:
            break
        seen.append(flops[0])
        if len(seen) > 100000:
            fail(f"chain from {port_in} loops")
        net = flops[0].findITerm("QN").getNet()
    buffers = [iterm.getInst() for iterm in loads(net) if BUFFER.match(iterm.getInst().getMaster().getName())]
    reaches = any(bterm.getName() == port_out for bterm in net.getBTerms()) or any(
        bterm.getName() == port_out for buffer in buffers
        for bterm in (buffer.findITerm("Y").getNet().getBTerms() if buffer.findITerm("Y").getNet() else []))
    if not reaches:
        fail(f"chain from {port_in} does not reach {port_out}")
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.source)
    block = design.getBlock()
    microns = block.getDataBase().getTech().getDbUnitsPerMicron()
    row_height = next(iter(block.getRows())).getSite().getHeight()

    # flops by clock domain
    flops = {}
    points = {}
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        root = clock_root(inst)
        if root is None:
            fail(f"no clock port reaches {inst.getName()}")
        flops.setdefault(root, []).append(inst)
        points[inst.getName()] = centre(inst.getBBox())
    if not flops:
        fail("no scan flops")
    shares = allocate({domain: len(members) for domain, members in flops.items()})

    # columns per domain, each ordered as a loop from the south edge
    strips = [row_height * rows for rows in (1, 2, 3, 4, 6, 8, 12, 16)]
    columns = []
    paired = 0
    for domain in sorted(flops, key=lambda name: -len(flops[name])):
        units = make_units(flops[domain], points)
        paired += sum(len(unit.flops) == 2 for unit in units)
        for group in split_balanced(units, shares[domain], lambda unit: (unit.point[0], unit.point[1])):
            columns.append((domain, group))

    # ports: columns of the largest domain take the free pairs in x order
    pairs = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(CHAINS)]
    pair_points = {pair: (port_point(block, pair[0]), port_point(block, pair[1])) for pair in pairs}
    ordered_columns = {id(group): [order_chain(group, start_left, strips) for start_left in (True, False)]
                       for domain, group in columns}

    # the smaller domains take the last pairs, so the constraints can name each pair's clock
    assignment = {}
    free = list(pairs)
    main_domain = max(flops, key=lambda name: len(flops[name]))
    for domain, group in sorted(columns, key=lambda item: (item[0], len(item[1]))):
        if domain == main_domain:
            continue
        pair = free.pop()
        assignment[id(group)] = pair
    main_columns = [group for domain, group in columns if id(group) not in assignment]
    main_columns.sort(key=lambda group: sum(unit.point[0] for unit in group) / len(group))
    free.sort(key=lambda pair: pair_points[pair][0][0])
    for group, pair in zip(main_columns, free):
        assignment[id(group)] = pair

    # stitch
    chains = []
    for domain, group in columns:
        port_in, port_out = assignment[id(group)]
        start, end = pair_points[(port_in, port_out)]
        units = min(ordered_columns[id(group)],
                    key=lambda units: distance(start, units[0].point) + path_length(units)
                    + distance(units[-1].point, end))
        members = [inst for unit in units for inst in unit.flops]
        if FIRST_STAGE.search(plain(members[-1].getName())):
            fail(f"chain on {port_in} would end on {members[-1].getName()}")
        net = scan_in_net(block, port_in)
        for inst in members:
            inst.findITerm("SI").disconnect()
            inst.findITerm("SI").connect(net)
            net = output_net(inst, "QN")
        connect_scan_out(block, port_out, net)
        wire = distance(start, points[members[0].getName()]) + path_length(units) \
            + distance(points[members[-1].getName()], end)
        chains.append({
            "index": int(port_in[8:-1]),
            "domain": domain,
            "length": len(members),
            # SDFH has only QN, so every stage inverts
            "parity": len(members) % 2,
            "scan_in": port_in,
            "scan_out": port_out,
            "wire_um": round(wire / microns, 1),
            "flops": [plain(inst.getName()) for inst in members],
        })
    chains.sort(key=lambda chain: chain["index"])

    # placement of the port buffers
    tcl(design, "set_placement_padding -global -left 1 -right 1")
    tcl(design, "detailed_placement")
    tcl(design, "set_placement_padding -global -left 0 -right 0")
    tcl(design, "check_placement -verbose")

    # trace every chain back from the database
    covered = set()
    for chain in chains:
        traced = [plain(inst.getName()) for inst in trace(block, chain["scan_in"], chain["scan_out"])]
        if traced != chain["flops"]:
            fail(f"chain {chain['index']} traces to {len(traced)} flops, not the {chain['length']} stitched")
        covered.update(traced)
    every = {plain(inst.getName()) for members in flops.values() for inst in members}
    if covered != every:
        fail(f"{len(every - covered)} scan flops are on no chain")
    for chain in chains:
        if FIRST_STAGE.search(chain["flops"][-1]):
            fail(f"chain {chain['index']} ends on a synchroniser's first stage")

    design.writeDb(args.target)
    tcl(design, f"write_verilog {args.netlist}")

    with open(args.chains, "w") as handle:
        json.dump({"chains": chains}, handle, indent=1)
        handle.write("\n")
    lengths = [chain["length"] for chain in chains]
    with open(args.report, "w") as handle:
        handle.write(f"chains {len(chains)}\n")
        handle.write(f"flops {sum(lengths)}\n")
        handle.write(f"longest {max(lengths)}\n")
        handle.write(f"shortest {min(lengths)}\n")
        handle.write(f"wire_um {sum(chain['wire_um'] for chain in chains):.1f}\n")
        for domain in sorted(flops):
            handle.write(f"domain {domain} {len(flops[domain])} flops "
                         f"{sum(chain['domain'] == domain for chain in chains)} chains\n")
        handle.write("\nchain length domain parity wire_um first last\n")
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {chain['domain']} {chain['parity']} "
                         f"{chain['wire_um']} {chain['flops'][0]} {chain['flops'][-1]}\n")
    first_stages = sum(1 for members in flops.values() for inst in members
                       if FIRST_STAGE.search(plain(inst.getName())))
    print(f"stitch: {paired} of {first_stages} synchroniser first stages shift straight into their second stage")
    for domain in sorted(flops):
        members = [chain for chain in chains if chain["domain"] == domain]
        print(f"stitch: {domain} {len(flops[domain])} flops in {len(members)} chains of "
              f"{min(c['length'] for c in members)} to {max(c['length'] for c in members)}")


main()
