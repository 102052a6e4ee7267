import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

from spares import GROUP, PREFIX, TIED_HIGH, cell_area_points, keepouts

SRAM = "fakeram_256x64"
BANK_PATTERN = re.compile(r"u_dir.*g_bank\\?\[(\d+)\\?\].*u_ram$")
SIDES = [
    (re.compile(r"^(req|rsp)_"), "west", {"M4", "M6"}),
    (re.compile(r"^(clk_core|rst_core_n)$"), "west", {"M4", "M6"}),
    (re.compile(r"^axi_"), "east", {"M4", "M6"}),
    (re.compile(r"^(split_|apb_|pclk$|presetn$)"), "north", {"M5"}),
    (re.compile(r"^(scan_|test_mode$)"), "south", {"M5"}),
]
TOP_LAYER = "M7"
CUT_LAYERS = ("M8", "M9", "V7", "V8")

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def utilisation(block):
    core = block.getCoreArea()
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    dbu = block.getDbUnitsPerMicron()
    return 100.0 * used / (core.dx() * core.dy() / dbu / dbu)


def edge_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def strap_spans(block, layer_name):
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer_name:
                    spans.append(box)
    return spans


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    check(abs(aspect - float(os.environ["DIE_ASPECT"])) < 0.01 * float(os.environ["DIE_ASPECT"]),
          f"die aspect {aspect:.3f} (height over width)")


def check_macros(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    banks = {}
    log = [inst for inst in srams if "u_log" in inst.getName()]
    for inst in srams:
        match = BANK_PATTERN.search(inst.getName())
        if match:
            banks[int(match.group(1))] = inst
    check(sorted(banks) == list(range(8)) and len(log) == 1 and len(srams) == 9,
          f"nine SRAMs found by query: banks {sorted(banks)}, log {len(log)}")
    if sorted(banks) != list(range(8)) or len(log) != 1:
        return

    for inst in srams:
        box = inst.getBBox()
        on_grid = all(value % grid == 0 for value in (box.xMin(), box.yMin()))
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() \
            and box.yMax() <= core.yMax()
        check(inst.isPlaced() and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and on_grid and inside,
              f"{inst.getName()} fixed, on the {grid / dbu:.3f} um grid and inside the core")
    for first in range(len(srams)):
        for second in range(first + 1, len(srams)):
            a, b = srams[first].getBBox(), srams[second].getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if overlap:
                check(False, f"{srams[first].getName()} overlaps {srams[second].getName()}")

    # M4 pins on M4 tracks
    m4 = block.getDataBase().getTech().findLayer("M4")
    tracks = set(block.findTrackGrid(m4).getGridY())
    off_track = []
    for inst in srams:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            box = iterm.getBBox()
            if (box.yMin() + box.yMax()) // 2 not in tracks:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not off_track, f"SRAM signal pins on M4 tracks ({len(off_track)} off track)")

    west = [banks[b] for b in range(4)]
    east = [banks[b] for b in range(4, 8)]
    for name, column, orient in (("west", west, "MY"), ("east", east, "R0")):
        xs = {inst.getBBox().xMin() for inst in column}
        check(all(inst.getOrient() == orient for inst in column) and len(xs) == 1,
              f"{name} column: banks {[BANK_PATTERN.search(i.getName()).group(1) for i in column]} in one column, {orient}")
        lowest = min(inst.getBBox().yMin() for inst in column)
        check(lowest - core.yMin() < m4.getPitch(), f"{name} column flush with the south core edge")
    channel = east[0].getBBox().xMin() - west[0].getBBox().xMax()
    check(west[0].getBBox().xMax() < east[0].getBBox().xMin(),
          f"bank pins face one channel of {channel / dbu:.2f} um between the columns")
    box = log[0].getBBox()
    check(log[0].getOrient() == "R0" and core.xMax() - box.xMax() == 0 and box.yMin() - core.yMin() < m4.getPitch(),
          "log SRAM flush with the east and south core edges, pins west")
    return srams


def check_keepouts(block, srams, legal):
    dbu = block.getDbUnitsPerMicron()
    halo = int(round(float(os.environ["MACRO_HALO_UM"]) * dbu))
    missing = [inst.getName() for inst in srams if inst.getHalo() is None or inst.getHalo().xMin() < halo]
    check(not missing, f"every SRAM has a halo of {halo / dbu:.1f} um ({len(missing)} without)")

    # channels below the limit carry a placement blockage
    core = block.getCoreArea()
    limit = int(round(float(os.environ["MIN_CHANNEL_UM"]) * dbu))
    boxes = [inst.getBBox() for inst in srams]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    uncovered = 0
    for a in boxes:
        others = [(b.xMin(), b.xMax(), b.yMin(), b.yMax()) for b in boxes if b is not a]
        others += [(core.xMax(), core.xMax(), core.yMin(), core.yMax()), (core.xMin(), core.xMin(), core.yMin(), core.yMax())]
        for x0, x1, y0, y1 in others:
            if min(a.yMax(), y1) <= max(a.yMin(), y0):
                continue
            gap = (a.xMax(), x0) if x0 >= a.xMax() else (x1, a.xMin())
            if 0 < gap[1] - gap[0] < limit:
                covered = any(b.xMin() <= gap[0] and b.xMax() >= gap[1] for b in blockages)
                uncovered += 0 if covered else 1
    check(uncovered == 0, f"channels under {limit / dbu:.0f} um carry placement blockages ({uncovered} open)")

    # movable cells are judged once legalised, taps and endcaps always
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if not legal and inst.getPlacementStatus() == "PLACED":
            continue
        box = inst.getBBox()
        for blocked in blockages:
            if box.xMin() < blocked.xMax() and blocked.xMin() < box.xMax() and box.yMin() < blocked.yMax() \
                    and blocked.yMin() < box.yMax():
                intruders.append(inst.getName())
        for sram in boxes:
            if box.xMin() < sram.xMax() + halo and sram.xMin() - halo < box.xMax() and \
                    box.yMin() < sram.yMax() + halo and sram.yMin() - halo < box.yMax():
                intruders.append(inst.getName())
    kind = "cell or tap" if legal else "tap or endcap"
    check(not intruders, f"no {kind} inside a blockage or SRAM halo ({len(intruders)} found)")


def check_pins(block):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in SIDES if rule[0].search(name)), None)
        pins = list(bterm.getBPins())
        if not pins or rule is None:
            unplaced.append(name)
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                edge = edge_of(block, box)
                layer = box.getTechLayer().getName()
                if edge != rule[1] or layer not in rule[2]:
                    wrong.append(f"{name} on {edge} {layer}")
    check(not unplaced, f"every signal port has a pin and a side ({', '.join(unplaced[:5])})")
    check(not wrong, f"pins on their interface's edge and layers ({', '.join(wrong[:5])})")

    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) // 2
    for name in ("clk_core", "rst_core_n"):
        bterm = block.findBTerm(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm else []
        near = boxes and abs((boxes[0].yMin() + boxes[0].yMax()) // 2 - middle) < die.dy() // 50
        check(bool(near), f"{name} at the middle of the west edge")

    axi_low = min((box.yMin() for bterm in block.getBTerms() if bterm.getName().startswith("axi_")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()), default=0)
    log_top = max((inst.getBBox().yMax() for inst in block.getInsts() if "u_log" in inst.getName()
                   and inst.getMaster().isBlock()), default=0)
    check(axi_low > log_top, "AXI pins above the log SRAM")

    straps = strap_spans(block, "M7") + strap_spans(block, "M5")
    if straps:
        under = []
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "M5":
                        continue
                    if any(box.xMin() < strap.xMax() and strap.xMin() < box.xMax() for strap in straps):
                        under.append(bterm.getName())
        check(not under, f"north and south pins clear of the M5 and M7 straps ({', '.join(under[:5])})")
        check_track_clearance(block, "M6", "west and east pins")
        check_track_clearance(block, "M7", "signal pins")
    else:
        print("note: no power grid in this database, pin clearance from straps not checked")


def check_track_clearance(block, layer_name, pins_named):
    # a strap anywhere along a pin's track blocks the track, so the spans are compared across the layer only
    layer = block.getDataBase().getTech().findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    clearance = layer.getPitch()
    spans = [(box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
             for box in strap_spans(block, layer_name)]
    pins = 0
    near = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != layer_name:
                    continue
                pins += 1
                track = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
                if any(low - clearance <= track <= high + clearance for low, high in spans):
                    near.append(bterm.getName())
    if pins == 0:
        print(f"note: no signal pin on {layer_name}, its strap clearance not checked")
        return
    dbu = block.getDbUnitsPerMicron()
    check(not near, f"{pins_named} on {layer_name} more than one pitch ({clearance / dbu:.3f} um) from the "
          f"{len(spans)} {layer_name} straps" + (f" ({', '.join(near[:5])})" if near else ""))


def lef_signal_pins(path):
    # PIN blocks of the abstract whose USE is SIGNAL, as {name: sorted [(layer, x0, y0, x1, y1)]} in um
    pins = {}
    name = None
    layer = None
    signal = False
    shapes = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            name, layer, signal, shapes = words[1], None, True, []
        elif name is None:
            continue
        elif words[0] == "USE" and len(words) > 1:
            signal = words[1] == "SIGNAL"
        elif words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "RECT" and len(words) >= 5:
            shapes.append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if signal:
                pins[name] = sorted(shapes)
            name = None
    return pins


def check_reference_pins(block, path):
    dbu = block.getDbUnitsPerMicron()
    if not os.path.isfile(path):
        check(False, f"reference abstract {path} exists")
        return
    reference = {name: [(layer, *(int(round(value * dbu)) for value in rect)) for layer, *rect in shapes]
                 for name, shapes in lef_signal_pins(path).items()}
    if not reference:
        check(False, f"reference abstract {path} has signal pins")
        return
    built = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        built[bterm.getName()] = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
    missing = sorted(set(reference) - set(built))
    extra = sorted(set(built) - set(reference))
    moved = sorted(name for name in set(reference) & set(built) if reference[name] != built[name])
    for name in moved[:3]:
        print(f"note: {name} is {built[name]} here and {reference[name]} in the reference (dbu)")
    names = missing + extra + moved
    check(not names, f"{len(built)} signal pins equal in layer, shape and place to {os.path.basename(path)}'s "
          f"{len(reference)} ({len(missing)} missing, {len(extra)} extra, {len(moved)} differ)"
          + (f": {', '.join(names[:5])}" if names else ""))


def check_layers(block):
    tech = block.getDataBase().getTech()
    present = [name for name in CUT_LAYERS if tech.findLayer(name) is not None]
    check(not present, f"technology without {' '.join(CUT_LAYERS)} ({' '.join(present)} present)")
    flow_dir = os.environ.get("FLOW_DIR", "flow")
    settings = open(os.path.join(flow_dir, "timing.tcl")).read()
    tops = re.findall(r"-(?:signal|clock) M\d-(M\d)", settings)
    check(tops and all(int(top[1:]) <= int(TOP_LAYER[1:]) for top in tops),
          f"flow routes signals and clocks up to {', '.join(tops)} at most")
    # wires cannot rise above the highest routing layer of the technology
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > top_level]
    highest = max(layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING")
    check(highest <= top_level, f"no routing layer above {TOP_LAYER} in the database")
    check(not high, f"no pin above {TOP_LAYER} ({', '.join(high[:5])})")


def reaches_scan_input(net, depth=0):
    # follow port buffers and repair buffers down to the first cell pins
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            return True
        master = iterm.getInst().getMaster().getName()
        if depth < 8 and master.startswith(("BUF", "HB", "INV")):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    if reaches_scan_input(output.getNet(), depth + 1):
                        return True
    return False


def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(not plain, f"every flip-flop is a scan flop ({len(flops)} flops, {len(plain)} plain)")
    chains = 0
    for index in range(16):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is not None and bterm.getNet() is not None and reaches_scan_input(bterm.getNet()):
            chains += 1
    if chains == 0:
        print("note: scan chains are not stitched yet, so the chain count is not checked")
        return None
    check(chains == 16, f"16 scan chains start at scan_in ({chains} found)")
    return check_chain_clocks(block)


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    return drivers[0].getInst() if len(drivers) == 1 else None


def check_spares(block, members):
    dbu = block.getDbUnitsPerMicron()
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(PREFIX)]
    groups = {}
    for inst in spares:
        groups.setdefault(inst.getName()[len(PREFIX):].split("_")[0], []).append(inst)
    check(bool(groups), f"spare groups found by name ({len(groups)} groups, {len(spares)} cells)")
    if not groups:
        return

    # each group holds the whole mix
    mix = sorted((master, count) for _, master, count in GROUP)
    short = [name for name, cells in groups.items()
             if sorted((master, sum(1 for cell in cells if cell.getMaster().getName() == master))
                       for master, _ in mix) != mix or len(cells) != sum(count for _, count in mix)]
    check(not short, f"every spare group holds {sum(count for _, count in mix)} cells of the set mix"
          + (f" ({', '.join(short[:5])} differ)" if short else ""))

    # keep-outs and reach
    boxes = keepouts(block)
    placed_in = [inst.getName() for inst in spares if not inst.isPlaced() or any(
        inst.getBBox().xMin() < x1 and x0 < inst.getBBox().xMax() and inst.getBBox().yMin() < y1
        and y0 < inst.getBBox().yMax() for x0, y0, x1, y1 in boxes)]
    check(not placed_in, f"no spare cell unplaced or on a macro, halo or blockage ({len(placed_in)} found)"
          + (f": {', '.join(placed_in[:3])}" if placed_in else ""))
    centres = {}
    for name, cells in groups.items():
        xs = [(cell.getBBox().xMin() + cell.getBBox().xMax()) / 2 for cell in cells]
        ys = [(cell.getBBox().yMin() + cell.getBBox().yMax()) / 2 for cell in cells]
        centres[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    reach = float(os.environ["SPARE_REACH_UM"])
    worst = max(min(math.dist(point, centre) for centre in centres.values())
                for point in cell_area_points(block, boxes, dbu)) / dbu
    check(worst <= reach, f"every point of the cell area within {reach:.1f} um of a spare group ({worst:.2f} um)")
    for entry in os.environ["SPARE_UNITS"].split():
        unit, prefix = entry.split(":")
        registers = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isSequential()
                     and not inst.getMaster().isBlock() and inst.getName().replace("\\", "").startswith(prefix + ".")]
        if unit not in centres or not registers:
            check(False, f"a spare group beside {prefix} (group {unit} or its registers missing)")
            continue
        centre = (sum((box.xMin() + box.xMax()) / 2 for box in registers) / len(registers),
                  sum((box.yMin() + box.yMax()) / 2 for box in registers) / len(registers))
        away = math.dist(centre, centres[unit]) / dbu
        check(away <= reach / 2, f"spare group {unit} within {reach / 2:.1f} um of the registers of {prefix} "
              f"({away:.2f} um)")

    # ties, outputs and dont_touch
    untied = []
    driving = []
    touch = []
    flops = []
    for name, cells in groups.items():
        for cell in cells:
            master = cell.getMaster().getName()
            kind = cell.getName()[len(PREFIX) + len(name) + 1:].rsplit("_", 1)[0]
            if cell.getMaster().isSequential():
                flops.append(cell)
                if cell.isDoNotTouch():
                    touch.append(cell.getName())
                tie = driver_of(cell.findITerm("D").getNet())
                if tie is None or tie.getName() != f"{PREFIX}{name}_tielo_0":
                    untied.append(f"{cell.getName()}/D")
                continue
            if not cell.isDoNotTouch():
                touch.append(cell.getName())
            if master.startswith("TIE"):
                continue
            expected = f"{PREFIX}{name}_{'tiehi' if kind in TIED_HIGH else 'tielo'}_0"
            for iterm in cell.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal():
                    tie = driver_of(iterm.getNet())
                    if tie is None or tie.getName() != expected:
                        untied.append(f"{cell.getName()}/{iterm.getMTerm().getName()}")
                elif iterm.isOutputSignal() and iterm.getNet() is not None and any(
                        other.isInputSignal() for other in iterm.getNet().getITerms()):
                    driving.append(cell.getName())
    check(not untied, f"every spare input tied to its group's tie cell ({len(untied)} not)"
          + (f": {', '.join(untied[:3])}" if untied else ""))
    check(not driving, f"every spare gate output open ({len(driving)} driving)"
          + (f": {', '.join(driving[:3])}" if driving else ""))
    check(not touch, f"spare gates dont_touch and spare flops free of it ({len(touch)} not)"
          + (f": {', '.join(touch[:3])}" if touch else ""))

    # flops on clk_core leaves, in clk_core chains
    roots = {}
    wrong = []
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        root = clock_root(net, roots) if net is not None else None
        placed = members.get(flop.getName()) if members else None
        if root != "clk_core" or placed is None or placed[1] != "clk_core":
            wrong.append(flop.getName())
    if members is None:
        check(False, f"spare flops in clk_core scan chains (chains not stitched)")
    else:
        check(not wrong, f"every spare flop clocked by clk_core and in a clk_core chain ({len(wrong)} not)"
              + (f": {', '.join(wrong[:3])}" if wrong else ""))


def clock_root(net, roots):
    # back from a clock pin through tree buffers and clock gates to the clock port
    seen = []
    while net is not None and net.getName() not in roots:
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            roots[net.getName()] = bterms[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            roots[net.getName()] = None
            break
        seen.append(net.getName())
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.getMTerm().getName() in ("A", "CLK") and iterm.getNet() is not None]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    root = roots.get(net.getName()) if net is not None else None
    for name in seen:
        roots[name] = root
    return root


def scan_loads(net, depth=0):
    # the scan inputs and scan outputs that a net reaches through buffers and hold cells
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        master = iterm.getInst().getMaster().getName()
        if depth < 8 and master.startswith(("BUF", "HB", "INV")):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_loads(output.getNet(), depth + 1))
    return found


def check_chain_clocks(block):
    roots = {}
    mixed = []
    lengths = []
    members = {}
    for index in range(16):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        clocks = {}
        length = 0
        while True:
            loads = [load for load in scan_loads(net) if not isinstance(load, str) or load.startswith("scan_out")]
            if len(loads) != 1:
                check(False, f"chain {index} continues to exactly one scan input or scan output after {length} flops "
                             f"({len(loads)} found)")
                break
            if isinstance(loads[0], str):
                break
            flop = loads[0]
            length += 1
            clock_pin = flop.findITerm("CLK")
            root = clock_root(clock_pin.getNet(), roots) if clock_pin.getNet() is not None else None
            clocks[root] = clocks.get(root, 0) + 1
            members[flop.getName()] = (index, root)
            output = flop.findITerm("QN")
            net = output.getNet() if output is not None else None
            if net is None or length > 100000:
                check(False, f"chain {index} ends at {flop.getName()} without an output net")
                break
        lengths.append(length)
        if len(clocks) != 1 or None in clocks:
            mixed.append(f"chain {index}: " + ", ".join(f"{count} on {root}" for root, count in clocks.items()))
    check(not mixed, "every scan chain has the flops of one clock only" + (f" ({'; '.join(mixed)})" if mixed else ""))
    print(f"note: chain lengths {', '.join(str(length) for length in lengths)}")
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--legal", action="store_true", help="the placed database is legalised")
    parser.add_argument("--reference-lef", help="abstract whose signal pins the placed database must match")
    parser.add_argument("--spares", action="store_true", help="the database holds spare groups")
    args = parser.parse_args(sys.argv[1:])

    # the Tech and Design objects own the database and must stay referenced
    start_tech, start_design, start_block = load(args.floorplan)
    start = utilisation(start_block)
    limit = os.environ.get("START_UTILISATION_MAX_PCT", "")
    if limit:
        check(start <= float(limit), f"starting utilisation {start:.1f}% (at most {float(limit):.0f}%)")
    else:
        target = float(os.environ["CORE_UTILISATION"])
        check(abs(start - target) < 1.5, f"starting utilisation {start:.1f}% (target {target:.0f}%)")

    tech, design, block = load(args.placed)
    check_outline(block)
    srams = check_macros(block)
    if srams:
        check_keepouts(block, srams, args.legal)
    check_pins(block)
    if args.reference_lef:
        check_reference_pins(block, args.reference_lef)
    check_layers(block)
    members = check_scan(block)
    if args.spares:
        check_spares(block, members)
        core = block.getCoreArea()
        spare_area = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
                         if inst.getName().startswith(PREFIX))
        spare_pct = 100.0 * spare_area / (core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2)
        if limit:
            check(start + spare_pct <= float(limit), f"starting utilisation with the spares {start + spare_pct:.2f}% "
                  f"(at most {float(limit):.0f}%; spares {spare_area:.1f} um2)")
    print(f"note: utilisation now {utilisation(block):.1f}%")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
