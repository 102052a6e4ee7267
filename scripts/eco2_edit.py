import argparse
import collections
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
CAPACITANCE = re.compile(r"(?<!\w)(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)")
MAX_TRANSITION = re.compile(r"(?<!\w)max_transition\s*:\s*([\d.eE+-]+)")
TRANSITION = re.compile(r"(?<!\w)(?:rise|fall)_transition\s*\([^)]*\)\s*\{")
INDEX = re.compile(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)')
VALUES = re.compile(r'values\s*\(([^;]*)\)\s*;')
LAYER_CAPACITANCE = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+([\d.eE+-]+)")


def fail(message):
    sys.exit(f"eco2_edit: {message}")


def braced(text, start):
    """the text of the group whose opening brace is the first at or after start"""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a library")


class Liberty:
    """input capacitances, slew limits and output transition tables of the cells that the edit connects"""

    def __init__(self, paths):
        self.texts = []
        self.where = {}
        for path in paths:
            text = open(path).read()
            self.texts.append(text)
            for match in CELL.finditer(text):
                self.where.setdefault(match.group(1), (len(self.texts) - 1, match.start()))
        self.cells = {}

    def cell(self, master):
        if master not in self.cells:
            if master not in self.where:
                fail(f"no library defines {master}")
            index, start = self.where[master]
            body = braced(self.texts[index], start)
            pins = {}
            for match in PIN.finditer(body):
                pins[match.group(1)] = braced(body, match.start())
            self.cells[master] = pins
        return self.cells[master]

    def capacitance(self, master, pin):
        body = self.cell(master).get(pin)
        values = [float(value) for value in CAPACITANCE.findall(body or "")]
        if not values:
            fail(f"{master}/{pin}: no capacitance in the library")
        return max(values)

    def max_transition(self, master, pin):
        values = [float(value) for value in MAX_TRANSITION.findall(self.cell(master).get(pin) or "")]
        if not values:
            fail(f"{master}/{pin}: no max_transition in the library")
        return min(values)

    def tables(self, master, pin):
        body = self.cell(master).get(pin)
        tables = []
        for match in TRANSITION.finditer(body or ""):
            table = braced(body, match.start())
            index = {number: [float(value) for value in text.split(",")] for number, text in INDEX.findall(table)}
            values = VALUES.search(table)
            if "1" not in index or "2" not in index or values is None:
                fail(f"{master}/{pin}: a transition table without its indices")
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', values.group(1))]
            tables.append((index["1"], index["2"], rows))
        return tables

    def transition(self, master, pin, input_slew, load):
        """worst output transition over the pin's arcs, interpolated (and extrapolated past the last load)"""
        return max((interpolate(loads, row_at(slews, rows, input_slew), load) for slews, loads, rows in
                    self.tables(master, pin)), default=None)

    def drive_limit(self, master, pin, input_slew, limit):
        """the largest load whose worst output transition stays within the limit; none for a tie cell"""
        best = None
        for slews, loads, rows in self.tables(master, pin):
            row = row_at(slews, rows, input_slew)
            capacity = solve(loads, row, limit)
            best = capacity if best is None else min(best, capacity)
        return best


def row_at(slews, rows, slew):
    for index in range(len(slews) - 1):
        if slew <= slews[index + 1] or index == len(slews) - 2:
            share = (slew - slews[index]) / (slews[index + 1] - slews[index])
            return [low + share * (high - low) for low, high in zip(rows[index], rows[index + 1])]
    fail("a transition table with one row")


def interpolate(xs, ys, x):
    for index in range(len(xs) - 1):
        if x <= xs[index + 1] or index == len(xs) - 2:
            return ys[index] + (x - xs[index]) * (ys[index + 1] - ys[index]) / (xs[index + 1] - xs[index])


def solve(xs, ys, y):
    if ys[0] > y:
        return 0.0
    for index in range(len(xs) - 1):
        if ys[index + 1] >= y or index == len(xs) - 2:
            return xs[index] + (y - ys[index]) * (xs[index + 1] - xs[index]) / (ys[index + 1] - ys[index])


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    return block.findInst(escaped(name)) or block.findInst(name)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst().getBBox())


def cells_of(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def pins_of(net):
    return frozenset([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()] +
                     [("port", bterm.getName()) for bterm in net.getBTerms()])


def compare_cells(start, now):
    """every difference in names, masters, places, orientations and placement status between two cell tables"""
    problems = []
    for name in sorted(set(start) - set(now)):
        problems.append(f"removed {name}")
    for name in sorted(set(now) - set(start)):
        problems.append(f"added {name}")
    for name in sorted(set(start) & set(now)):
        for label, before, after in zip(("master", "location", "orientation", "placement status"), start[name],
                                        now[name]):
            if before != after:
                problems.append(f"{label} of {name}: {before} -> {after}")
    return problems


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command}: {design.evalTclString('set message')}")
    return design.evalTclString("set message")


def timing(design, register, pin, through=None):
    """worst setup slack at SS and hold slack at FF into the register's pin (through a pin, if given), its path,
    and the design's worst slacks, on placement parasitics"""
    tcl(design, "estimate_parasitics -placement")
    selection = f"-to [get_pins {{{register}/{pin}}}]"
    if through:
        selection += f" -through [get_pins {{{through}}}]"
    figures = {}
    for corner, min_max in (("slow", "max"), ("fast", "min")):
        tcl(design, f"set eco2_path [lindex [find_timing_paths {selection} -path_delay {min_max} -corner {corner} "
                    f"-group_path_count 1] 0]")
        if not tcl(design, "set eco2_path"):
            fail(f"no timed path to {register}/{pin}{' through ' + through if through else ''} at {corner}")
        slack = float(tcl(design, "get_property $eco2_path slack"))
        start = tcl(design, "get_full_name [get_property $eco2_path startpoint]")
        report = tcl(design, f"sta::redirect_string_begin; report_checks {selection} -path_delay {min_max} "
                             f"-corner {corner} -fields {{slew cap}} -digits 1; sta::redirect_string_end")
        worst = float(tcl(design, f"sta::time_sta_ui [sta::worst_slack_cmd {min_max}]"))
        figures[corner] = (slack, start, worst, report)
    return figures


def main():
    parser = argparse.ArgumentParser(description="the mapped ECO patch wired onto free spare cells of a database")
    parser.add_argument("start", help="the database before the edit")
    parser.add_argument("target", nargs="?", help="the edited database")
    parser.add_argument("--patch", help="the mapped patch of eco2_map.py")
    parser.add_argument("--liberty", nargs="+", help="SS libraries of every cell")
    parser.add_argument("--rc", help="the kit's layer RC settings")
    parser.add_argument("--wire-layer", default="M4", help="the layer whose capacitance prices new wires")
    parser.add_argument("--slew-margin-pct", type=float, default=0.0,
                        help="margin below the Liberty slew limit, as the flow repairs before detailed routing")
    parser.add_argument("--nets", help="the changed nets, one a line")
    parser.add_argument("--verilog", help="the edited database's netlist")
    parser.add_argument("--report")
    parser.add_argument("--compare", action="store_true",
                        help="only compare the cells of start and target, and fail on any difference")
    args = parser.parse_args()

    if args.compare:
        tables = []
        for path in (args.start, args.target):
            db = odb.dbDatabase.create()
            odb.read_db(db, path)
            tables.append(cells_of(db.getChip().getBlock()))
        problems = compare_cells(*tables)
        for problem in problems[:20]:
            print(f"eco2_edit: {problem}")
        if problems:
            fail(f"{len(problems)} cell differences between {args.start} and {args.target}")
        print(f"eco2_edit: {len(tables[0])} cells, none added, removed, moved, resized or reoriented")
        return
    for name in ("target", "patch", "liberty", "rc", "nets", "report"):
        if getattr(args, name) is None:
            fail(f"--{name} is required")

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    # the flow's timing setup
    tech = Tech()
    design = Design(tech)
    tcl(design, f"source {os.environ['FLOW_DIR']}/corners.tcl")
    tcl(design, f"read_db {args.start}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"source {os.environ['FLOW_DIR']}/timing.tcl")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "set_wire_rc -clock -layer M5")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    liberty = Liberty(args.liberty)
    wire_ff_per_um = None
    for line in open(args.rc):
        match = LAYER_CAPACITANCE.search(line)
        if match and match.group(1) == args.wire_layer:
            wire_ff_per_um = float(match.group(2))
    if wire_ff_per_um is None:
        fail(f"{args.rc}: no capacitance of {args.wire_layer}")
    say(f"database {args.start}, patch {args.patch}, SDC {os.environ.get('SDC_FILE')}")

    start_cells = cells_of(block)
    start_pins = {net.getName(): pins_of(net) for net in block.getNets()}
    start_wired = {net.getName() for net in block.getNets() if net.getWire() is not None}
    patches = json.load(open(args.patch))["patches"]
    registers = {}
    for patch in patches:
        inst = find_inst(block, patch["register"])
        if inst is None:
            fail(f"no register {patch['register']} in the database")
        registers[patch["register"]] = inst.getName()
    before = {name: timing(design, registers[name], patch["pin"]) for name, patch in
              ((patch["register"], patch) for patch in patches)}

    # free spares: inputs on their group's ties, output open
    spares = collections.defaultdict(list)
    spare_masters = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        spare_masters.setdefault(kind, set()).add(inst.getMaster().getName())
        ties = {f"spare_{group}_tie_high", f"spare_{group}_tie_low"}
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if all(iterm.getNet() is not None and iterm.getNet().getName() in ties for iterm in inputs) and \
                all(iterm.getNet() is None for iterm in outputs):
            spares[kind].append(inst)
    if not spares:
        fail(f"{args.start} has no free spare cell")
    say("free spares " + ", ".join(f"{kind} {len(insts)}" for kind, insts in sorted(spares.items())))
    for patch in patches:
        for gate in patch["gates"]:
            if spare_masters.get(gate["kind"]) != {gate["master"]}:
                fail(f"{gate['name']}: a {gate['kind']} is a {gate['master']} in the patch and "
                     f"{' '.join(sorted(spare_masters.get(gate['kind'], ['nothing'])))} in the database")

    # each input is its driver's own net, ahead of any repair buffer on it
    nets = {}
    driver_points = {}
    for patch in patches:
        register = find_inst(block, patch["register"])
        if register is None:
            fail(f"no register {patch['register']} in the database")
        for name, driver in sorted(patch["inputs"].items()):
            if "port" in driver:
                bterm = block.findBTerm(driver["port"])
                if bterm is None or bterm.getIoType() != "INPUT":
                    fail(f"{name}: no input port {driver['port']} in the database")
                net, point = bterm.getNet(), centre(bterm.getBBox())
            else:
                if "register_pin" in driver:
                    instance, pin = driver["register_pin"]
                else:
                    instance, pin = driver["instance"], driver["pin"]
                inst = find_inst(block, instance)
                if inst is None:
                    fail(f"{name}: no instance {instance} in the database")
                iterm = inst.findITerm(pin)
                if iterm is None:
                    fail(f"{name}: {instance} ({inst.getMaster().getName()}) has no pin {pin}")
                if "register_pin" in driver:
                    net = iterm.getNet()
                    drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
                    point = iterm_point(drivers[0]) if len(drivers) == 1 else iterm_point(iterm)
                else:
                    if not iterm.isOutputSignal():
                        fail(f"{name}: {instance}/{pin} is not an output in the database")
                    if not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                        fail(f"{name}: {instance} is a {inst.getMaster().getName()}, neither register nor macro")
                    net, point = iterm.getNet(), iterm_point(iterm)
            if net is None:
                fail(f"{name}: its driver has no net in the database")
            nets[name] = net
            driver_points[name] = point

    # each gate goes to the free spare of its kind nearest to the centre of the pins it connects; the gate with the
    # most ends already fixed goes first, and the others settle between what they connect
    gates = [gate for patch in patches for gate in patch["gates"]]
    sinks = {}
    for patch in patches:
        register = find_inst(block, patch["register"])
        sinks[patch["net"]] = [iterm_point(register.findITerm(patch["pin"]))]
    readers = collections.defaultdict(list)
    for gate in gates:
        for net in gate["inputs"].values():
            readers[net].append(gate["name"])
    writer = {gate["output"][1]: gate["name"] for gate in gates}
    anchors = list(driver_points.values()) + [point for points in sinks.values() for point in points]
    middle = (sum(point[0] for point in anchors) // len(anchors), sum(point[1] for point in anchors) // len(anchors))
    position = {gate["name"]: middle for gate in gates}
    fixed = set()

    def connected(gate):
        points = []
        for net in gate["inputs"].values():
            points.append(driver_points[net] if net in driver_points else position[writer[net]])
        output = gate["output"][1]
        points += sinks.get(output, [])
        points += [position[name] for name in readers.get(output, [])]
        return points

    def settle():
        for _ in range(50):
            for gate in gates:
                if gate["name"] not in fixed:
                    points = connected(gate)
                    position[gate["name"]] = (sum(point[0] for point in points) // len(points),
                                              sum(point[1] for point in points) // len(points))

    def anchored(gate):
        count = sum(1 for net in gate["inputs"].values() if net in driver_points or writer[net] in fixed)
        output = gate["output"][1]
        count += len(sinks.get(output, [])) + sum(1 for name in readers.get(output, []) if name in fixed)
        return count

    used = set()
    choice = {}
    while len(fixed) < len(gates):
        settle()
        gate = max((gate for gate in gates if gate["name"] not in fixed), key=lambda gate: (anchored(gate),
                                                                                           gate["name"]))
        point = position[gate["name"]]
        free = [inst for inst in spares[gate["kind"]] if inst.getName() not in used]
        if not free:
            fail(f"no free {gate['kind']} spare left for {gate['name']}")
        inst = min(free, key=lambda inst: (abs(centre(inst.getBBox())[0] - point[0]) +
                                           abs(centre(inst.getBBox())[1] - point[1]), inst.getName()))
        used.add(inst.getName())
        choice[gate["name"]] = (inst, point)
        fixed.add(gate["name"])
        position[gate["name"]] = centre(inst.getBBox())

    # load estimates
    def terms(net):
        driver = None
        loads = []
        points = [centre(bterm.getBBox()) for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            term = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName(), iterm_point(iterm),
                    iterm.getInst().getName())
            if iterm.isOutputSignal():
                driver = term
            elif iterm.isInputSignal():
                loads.append(term)
        return driver, loads, points

    def estimate(driver, loads, points=()):
        points = list(points) + [term[2] for term in loads] + ([driver[2]] if driver else [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        wire_um = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if points else 0.0
        pins_ff = sum(liberty.capacitance(master, pin) for master, pin, _, _ in loads)
        figures = {"wire_um": wire_um, "pins_ff": pins_ff, "load_ff": pins_ff + wire_um * wire_ff_per_um,
                   "driver": None}
        if driver is None or not loads:
            return figures
        limit_ps = min(liberty.max_transition(master, pin) for master, pin, _, _ in loads)
        # the driver's own input slew is taken at the limit, the worst that the check lets through
        target_ps = limit_ps * (1 - args.slew_margin_pct / 100)
        figures.update(driver=f"{driver[3]}/{driver[1]}", master=driver[0], limit_ps=limit_ps,
                       capacity_ff=liberty.drive_limit(driver[0], driver[1], limit_ps, target_ps),
                       slew_ps=liberty.transition(driver[0], driver[1], limit_ps, figures["load_ff"]))
        return figures

    def number(value, digits):
        return "-" if value is None else f"{value:.{digits}f}"

    start_estimates = {name: estimate(*terms(net)) for name, net in nets.items()}

    # rewiring: the tie connections that a gate's inputs leave, the gate's output net, and the register's D pin;
    # dont_touch on the spare cells and their ties bars the disconnect (ODB-0370), so it is cleared on what is edited
    untouched = []

    def editable(item):
        if item.isDoNotTouch():
            item.setDoNotTouch(False)
            untouched.append(item)

    def release(iterm):
        net = iterm.getNet()
        if net is not None:
            editable(net)
            iterm.disconnect()

    for gate in gates:
        net_name = gate["output"][1]
        if block.findNet(net_name) is not None:
            fail(f"net {net_name} already exists in the database")
        nets[net_name] = odb.dbNet_create(block, net_name)
    say("")
    say("gate kind spare x_um y_um from_centre_um inputs")
    for gate in gates:
        inst, point = choice[gate["name"]]
        editable(inst)
        for pin, net_name in sorted(gate["inputs"].items()):
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{inst.getName()} has no pin {pin}")
            release(iterm)
            iterm.connect(nets[net_name])
        iterm = inst.findITerm(gate["output"][0])
        if iterm is None or not iterm.isOutputSignal():
            fail(f"{inst.getName()} has no output {gate['output'][0]}")
        iterm.connect(nets[gate["output"][1]])
        here = centre(inst.getBBox())
        say(f"{gate['name']} {gate['kind']} {inst.getName()} {here[0] / dbu:.2f} {here[1] / dbu:.2f} "
            f"{(abs(here[0] - point[0]) + abs(here[1] - point[1])) / dbu:.1f} "
            + " ".join(f"{pin}={net}" for pin, net in sorted(gate["inputs"].items())))
    for patch in patches:
        register = find_inst(block, patch["register"])
        iterm = register.findITerm(patch["pin"])
        editable(register)
        release(iterm)
        iterm.connect(nets[patch["net"]])

    # nets that the edit loads past their driver's capacity at SS: the new gates move behind a free spare buffer
    buffers = []

    def insert_buffer(net, driver, kept, moved, points, figures):
        best = None
        for inst in spares["buf"]:
            if inst.getName() in used:
                continue
            master = inst.getMaster().getName()
            here = centre(inst.getBBox())
            first = estimate(driver, kept + [(master, "A", here, inst.getName())], points)
            second = estimate((master, "Y", here, inst.getName()), moved)
            score = max(first["load_ff"] / first["capacity_ff"], second["load_ff"] / second["capacity_ff"])
            if best is None or score < best[0]:
                best = (score, inst, first, second)
        if best is None:
            fail(f"{net.getName()}: {figures['load_ff']:.2f} fF over the {figures['capacity_ff']:.2f} fF that "
                 f"{figures['master']} drives, and no free buffer spare left")
        score, inst, first, second = best
        if score > 1:
            fail(f"{net.getName()}: no free buffer spare brings both parts within the slew limit "
                 f"(best {inst.getName()}, {score:.2f} of the limit)")
        used.add(inst.getName())
        buffered_name = f"{net.getName()}_buffered"
        if block.findNet(buffered_name) is not None:
            fail(f"net {buffered_name} already exists in the database")
        buffered = odb.dbNet_create(block, buffered_name)
        editable(inst)
        release(inst.findITerm("A"))
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(buffered)
        names = {(term[3], term[1]) for term in moved}
        for iterm in [iterm for iterm in net.getITerms() if iterm.isInputSignal() and
                      (iterm.getInst().getName(), iterm.getMTerm().getName()) in names]:
            iterm.disconnect()
            iterm.connect(buffered)
        nets[buffered_name] = buffered
        buffers.append((net.getName(), inst.getName(), figures, first, second))

    # a new net keeps only its spare driver
    for gate in gates:
        net = nets[gate["output"][1]]
        driver, loads, points = terms(net)
        figures = estimate(driver, loads, points)
        if figures["driver"] is None or figures["capacity_ff"] is None:
            fail(f"{net.getName()}: no driver with a transition table, or no load")
        if figures["load_ff"] > figures["capacity_ff"]:
            insert_buffer(net, driver, [], loads, points, figures)

    # an existing net keeps its own loads on its driver, and a net already over before the edit is left as it was
    seen = set()
    for name in sorted(driver_points):
        net = nets[name]
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        earlier = start_estimates[name]
        driver, loads, points = terms(net)
        figures = estimate(driver, loads, points)
        if figures["driver"] is None or figures["capacity_ff"] is None or figures["load_ff"] <= figures["capacity_ff"]:
            continue
        if earlier.get("capacity_ff") is None or earlier["load_ff"] > earlier["capacity_ff"]:
            continue
        own = start_pins[net.getName()]
        kept = [term for term in loads if (term[3], term[1]) in own]
        moved = [term for term in loads if (term[3], term[1]) not in own]
        insert_buffer(net, driver, kept, moved, points, figures)

    # estimates of the changed nets
    changed = sorted(name for name, pins in start_pins.items() if block.findNet(name) is None or
                     pins_of(block.findNet(name)) != pins)
    new = sorted(net.getName() for net in block.getNets() if net.getName() not in start_pins)
    say("")
    say(f"net estimates at SS: pin load plus half-perimeter wire at {wire_ff_per_um} fF/um ({args.wire_layer}), "
        f"against the load that the driver takes to {args.slew_margin_pct:.0f}% below the slew limit with its own "
        f"input at the limit; slew_ps is the estimate's output transition")
    say("net status driver master wire_um pins_ff load_ff capacity_ff slew_ps load_ff_before")
    over = []
    for name in new + changed:
        figures = estimate(*terms(block.findNet(name)))
        status = "new" if name in new else "changed"
        earlier = start_estimates.get(name)
        if figures["driver"] is None:
            say(f"{name} {status} - - {figures['wire_um']:.1f} {figures['pins_ff']:.2f} {figures['load_ff']:.2f} - - "
                f"{number(earlier and earlier['load_ff'], 2)}")
            continue
        say(f"{name} {status} {figures['driver']} {figures['master']} {figures['wire_um']:.1f} "
            f"{figures['pins_ff']:.2f} {figures['load_ff']:.2f} {number(figures['capacity_ff'], 2)} "
            f"{number(figures['slew_ps'], 0)} {number(earlier and earlier['load_ff'], 2)}")
        # a release net already over its estimate stays as the release left it; one that the edit takes over fails
        within_before = earlier is not None and earlier["capacity_ff"] is not None and \
            earlier["load_ff"] <= earlier["capacity_ff"]
        if figures["capacity_ff"] is None or figures["load_ff"] > figures["capacity_ff"]:
            if status == "new" or within_before:
                over.append(name)
    say("")
    for net, inst, figures, first, second in buffers:
        say(f"buffer {inst} on {net}: {figures['load_ff']:.2f} fF over the {figures['capacity_ff']:.2f} fF of "
            f"{figures['master']}, then {first['load_ff']:.2f} of {first['capacity_ff']:.2f} fF and "
            f"{second['load_ff']:.2f} of {second['capacity_ff']:.2f} fF")
    if not buffers:
        say("buffers none: every net that the edit loads is within its driver's capacity")
    if over:
        fail(f"nets that the edit takes over their driver's capacity: {' '.join(over)}")

    # wires off the changed nets only
    for name in changed:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    wired = {net.getName() for net in block.getNets() if net.getWire() is not None}
    if wired - start_wired or (start_wired - wired) - set(changed):
        fail(f"wires changed beyond the changed nets: {' '.join(sorted((wired ^ start_wired) - set(changed))[:10])}")
    say(f"wires removed from {len(start_wired - wired)} changed nets; {len(wired)} nets keep theirs")

    # dont_touch goes back on every cell and net that had it: the ties still serve the other spares, and the used
    # gates are kept from later repairs
    for item in untouched:
        item.setDoNotTouch(True)
    say(f"dont_touch cleared for the edit and set again on {len(untouched)} cells and nets")

    # cells as at the start
    problems = compare_cells(start_cells, cells_of(block))
    if problems:
        for problem in problems[:20]:
            say(f"cell change: {problem}")
        fail(f"{len(problems)} cells differ from {args.start}")
    for name in sorted(used):
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet() is None:
                fail(f"{name}/{iterm.getMTerm().getName()} is not connected")
    say(f"cells {len(start_cells)}: none added, removed, moved, resized or reoriented; spares used {len(used)}")
    say(f"changed nets {len(changed) + len(new)}: new {len(new)}, with pins added or removed {len(changed)}")

    # timing of the new paths
    say("")
    say("timing on placement parasitics, worst slack into each changed register's pin (ps)")
    paths = []
    late = []
    for patch in patches:
        gate = next(gate for gate in patch["gates"] if gate["output"][1] == patch["net"])
        join = choice[gate["name"]][0].getName()
        pin_of = {net: pin for pin, net in gate["inputs"].items()}
        after = timing(design, registers[patch["register"]], patch["pin"])
        patch_side = timing(design, registers[patch["register"]], patch["pin"],
                            f"{join}/{pin_of[patch['difference']]}")
        old_side = timing(design, registers[patch["register"]], patch["pin"], f"{join}/{pin_of[patch['old_net']]}")
        for corner, check in (("slow", "setup at SS"), ("fast", "hold at FF")):
            slack, start, worst, _ = after[corner]
            old_slack, old_start, old_worst, _ = before[patch["register"]][corner]
            say(f"{patch['register']}/{patch['pin']} {check}: {slack:.1f} from {start}")
            say(f"  through the patch {patch_side[corner][0]:.1f} from {patch_side[corner][1]}; "
                f"through the old D {old_side[corner][0]:.1f} from {old_side[corner][1]}")
            say(f"  before the edit {old_slack:.1f} from {old_start}")
            say(f"design worst {check}: {worst:.1f}; before the edit {old_worst:.1f}")
            paths += [patch_side[corner][3], old_side[corner][3]]
            if slack < 0:
                late.append(f"{patch['register']}/{patch['pin']} {check}")

    # STA's slew on the new nets
    say("")
    say("new net sta_slew_ps (worst at its loads over both corners, placement parasitics)")
    for name in new:
        loads = f"[get_pins -of_objects [get_nets {{{name}}}] -filter \"direction == input\"]"
        slew = tcl(design, f"set worst 0; foreach pin {loads} "
                           f"{{set worst [expr {{max($worst, [get_property $pin slew_max])}}]}}; set worst")
        say(f"{name} {float(slew):.1f}")
    if late:
        fail(f"negative slack on placement parasitics: {', '.join(late)}")

    design.writeDb(args.target)
    if args.verilog:
        tcl(design, f"write_verilog {args.verilog}")
    with open(args.nets, "w") as handle:
        for name in new + changed:
            handle.write(name + "\n")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for report in paths:
            handle.write("\n" + report.strip("\n") + "\n")


if __name__ == "__main__":
    main()
