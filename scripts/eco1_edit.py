import argparse
import collections
import json
import math
import re
import sys

import odb
from openroad import Design, Tech

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
FUNCTION = re.compile(r"^([A-Z0-9]+?)x(p?\d+(p\d+)?)f?_ASAP7_75t_(L|SL|R)$")
FLOPS = ("DFFHQN", "SDFH")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
TIES = {"TIELO": 0, "TIEHI": 1}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
# AND-OR and OR-AND gates: the inputs of a group commute, and so do groups of one size
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
FIRST_STAGE = re.compile(r"(^|\.)stage1_reg$")
UNNAMED = re.compile(r"^_\d+_$")
TAP_PINS = ("A", "Y")
FILL = re.compile(r"^(FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\S")
# nets with more pins than this pull a new cell towards their driver only
WIDE_NET = 16


def fail(message):
    sys.exit(f"eco1_edit: {message}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def function(master_name):
    match = FUNCTION.match(master_name)
    return match.group(1) if match else master_name


def canonical(kind, children):
    """children as (pin, key) pairs, in an order that the resizer's pin swaps do not change"""
    if SYMMETRIC.match(kind):
        return tuple(sorted(key for _, key in children))
    if GROUPED.match(kind):
        groups = collections.defaultdict(list)
        for pin, key in children:
            groups[pin[0]].append(key)
        return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
    return tuple(key for _, key in children)


def is_buffer(name):
    return name.startswith(BUFFERS)


class Netlist:
    """the flat gate netlist that synthesis writes: ports, and cells with their pin to net map"""

    def __init__(self, path, db):
        text = open(path).read()
        self.inputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        outputs = {}
        for statement in text.split(";"):
            tokens = [token.rstrip() for token in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output", "inout"):
                if tokens[1].startswith("["):
                    high, low = (int(value) for value in tokens[1][1:-1].split(":"))
                    bits = [f"{plain(tokens[2])}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [plain(tokens[1])]
                if tokens[0] == "input":
                    self.inputs.extend(bits)
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master_name, name = tokens[0], plain(tokens[1])
            master = outputs.get(master_name)
            if master is None:
                db_master = db.findMaster(master_name)
                if db_master is None:
                    fail(f"{path}: no master {master_name}")
                master = {mterm.getName(): mterm.getIoType() == "OUTPUT" for mterm in db_master.getMTerms()}
                outputs[master_name] = master
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                nets = []
                while tokens[position] != ")":
                    if tokens[position] not in "{},":
                        nets.append(plain(tokens[position]))
                    position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master_name, pins)
            for pin, net in pins.items():
                if master.get(pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("port", port)

    def registers(self):
        return {name: pins for name, (master, pins) in self.cells.items() if function(master) in FLOPS}


class Keys:
    """structural keys of nets: equal keys mean the same function of the same registers, ports and macro pins,
    with buffers taken as wires and the inputs of symmetric gates as a set"""

    def __init__(self, table):
        self.table = table
        self.memo = {}
        self.abstract = False

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))


class NetlistKeys(Keys):
    def __init__(self, table, netlist, alias):
        super().__init__(table)
        self.netlist = netlist
        self.alias = alias

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.intern(("undriven", id(self), current))
                stack.pop()
                continue
            if driver[0] == "port":
                self.memo[current] = self.intern(("port", driver[1]))
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            kind = function(master)
            if kind in FLOPS:
                self.memo[current] = self.intern(self.register_leaf(name))
                stack.pop()
                continue
            if kind in TIES:
                self.memo[current] = self.intern(("const", TIES[kind]))
                stack.pop()
                continue
            if not FUNCTION.match(master) or kind == "ICG":
                self.memo[current] = self.intern(("pin", name, pin))
                stack.pop()
                continue
            inputs = [(input_pin, net) for input_pin, net in sorted(pins.items()) if input_pin != pin]
            missing = [net for _, net in inputs if net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if is_buffer(kind):
                self.memo[current] = self.memo[inputs[0][1]]
                continue
            children = canonical(kind, [(input_pin, self.memo[net]) for input_pin, net in inputs])
            self.memo[current] = self.intern(("gate", kind, pin, children))
        return self.memo[net]

    def register_leaf(self, name):
        if UNNAMED.match(name):
            if self.abstract:
                return ("unnamed",)
            if name in self.alias:
                return ("reg", self.alias[name])
            return ("unnamed", id(self), name)
        return ("reg", name)


class DatabaseKeys(Keys):
    def __init__(self, table, block):
        super().__init__(table)
        self.block = block

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.memo:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                self.memo[current.getId()] = self.intern(("undriven", id(self), current.getName()))
                stack.pop()
                continue
            if isinstance(driver, odb.dbBTerm):
                self.memo[current.getId()] = self.intern(("port", driver.getName()))
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster().getName()
            kind = function(master)
            pin = driver.getMTerm().getName()
            if kind in FLOPS:
                name = plain(inst.getName())
                leaf = ("unnamed",) if self.abstract and UNNAMED.match(name) else ("reg", name)
                self.memo[current.getId()] = self.intern(leaf)
                stack.pop()
                continue
            if kind in TIES:
                self.memo[current.getId()] = self.intern(("const", TIES[kind]))
                stack.pop()
                continue
            if not FUNCTION.match(master) or kind == "ICG":
                self.memo[current.getId()] = self.intern(("pin", plain(inst.getName()), pin))
                stack.pop()
                continue
            inputs = sorted(((iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                             if iterm.isInputSignal()), key=lambda item: item[0])
            if any(net is None for _, net in inputs):
                self.memo[current.getId()] = self.intern(("undriven", id(self), current.getName()))
                stack.pop()
                continue
            missing = [net for _, net in inputs if net.getId() not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if is_buffer(kind):
                self.memo[current.getId()] = self.memo[inputs[0][1].getId()]
                continue
            children = canonical(kind, [(input_pin, self.memo[net.getId()]) for input_pin, net in inputs])
            self.memo[current.getId()] = self.intern(("gate", kind, pin, children))
        return self.memo[net.getId()]


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inst_point(inst):
    return centre(inst.getBBox())


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]


def pin_set(net):
    pins = {(plain(iterm.getInst().getName()), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    pins.update(("port", bterm.getName()) for bterm in net.getBTerms())
    return frozenset(pins)


def match_unnamed(new_keys, db_keys, netlist, db_flops):
    """registers without a name, paired through the named registers that take the same D logic on each side
    (synthesis leaves such twins where it duplicates a register)"""
    def twins(registers, key_of):
        by_key = collections.defaultdict(set)
        for name, net in registers.items():
            by_key[key_of(net)].add(name)
        return {name: frozenset(other for other in by_key[key_of(net)] if not UNNAMED.match(other))
                for name, net in registers.items() if UNNAMED.match(name)}

    new_twins = twins({name: pins["D"] for name, pins in netlist.registers().items()}, new_keys.key)
    db_twins = twins({name: inst.findITerm("D").getNet() for name, inst in db_flops.items()}, db_keys.key)
    alias = {}
    for name, group in new_twins.items():
        matches = [old for old, other in db_twins.items() if group and other == group]
        if len(matches) == 1 and list(new_twins.values()).count(group) == 1:
            alias[name] = matches[0]
    new_keys.memo.clear()
    return alias


def read_changed(path):
    changed = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            name, _, reason = line.partition(" ")
            if not reason.strip():
                fail(f"{path}: {name} has no reason")
            changed[name] = reason.strip()
    return changed


class Editor:
    def __init__(self, block, netlist, new_keys, db_index):
        self.block = block
        self.db = block.getDataBase()
        self.netlist = netlist
        self.new_keys = new_keys
        self.db_index = db_index
        self.mapping = {}
        self.added = []
        self.reused = set()
        self.count = 0
        self.hint = None

    def name(self, kind):
        self.count += 1
        return f"eco1_{kind}_{self.count}"

    def make_net(self):
        net = odb.dbNet_create(self.block, self.name("net"))
        return net

    def make_cell(self, master_name, name=None):
        master = self.db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        inst = odb.dbInst_create(self.block, master, name or self.name("cell"))
        self.added.append(inst)
        return inst

    def candidate(self, key):
        # a net of the release with the same function: drivers other than hold cells first, then the nearest
        def cost(net):
            driver = DatabaseKeys.driver(net)
            if isinstance(driver, odb.dbBTerm):
                point = centre(driver.getBBox())
                hold = 0
            else:
                point = inst_point(driver.getInst())
                hold = driver.getInst().getMaster().getName().startswith("HB")
            clock = net.getSigType() == "CLOCK"
            return (clock, hold, distance(point, self.hint) if self.hint else 0, net.getName())
        return min(self.db_index[key], key=cost)

    def copy(self, net_name):
        """a net of the release or a new one that carries the function of the new netlist's net"""
        if net_name in self.mapping:
            return self.mapping[net_name]
        driver = self.netlist.drivers.get(net_name)
        if driver is not None and driver[0] != "port" and function(self.netlist.cells[driver[0]][0]) in TIES:
            # a tie cell of its own for every load, as the release has them
            master, pins = self.netlist.cells[driver[0]]
            return ("tie", master, driver[1])
        key = self.new_keys.key(net_name)
        if key in self.db_index:
            net = self.candidate(key)
            self.reused.add(net.getName())
            self.mapping[net_name] = net
            return net
        if driver is None or driver[0] == "port":
            fail(f"net {net_name} of the new netlist has no counterpart in the database")
        name, pin = driver
        master, pins = self.netlist.cells[name]
        kind = function(master)
        if kind in FLOPS:
            fail(f"register {name} feeds the new logic but is in neither the database nor the new registers")
        if is_buffer(kind):
            inputs = [net for input_pin, net in pins.items() if input_pin != pin]
            net = self.copy(inputs[0])
            self.mapping[net_name] = net
            return net
        inst = self.make_cell(master)
        output = self.make_net()
        inst.findITerm(pin).connect(output)
        self.mapping[net_name] = output
        for input_pin, input_net in sorted(pins.items()):
            if input_pin != pin:
                self.connect(inst.findITerm(input_pin), self.copy(input_net))
        return output

    def connect(self, iterm, source):
        if isinstance(source, tuple):
            _, master, pin = source
            tie = self.make_cell(master, self.name("tie"))
            net = self.make_net()
            tie.findITerm(pin).connect(net)
            source = net
        iterm.connect(source)


def remove_dead(block, nets, removed, removed_nets):
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        if any(inst.getMaster().isBlock() or function(inst.getMaster().getName()) in FLOPS + ("ICG",)
               for inst in drivers):
            continue
        upstream = []
        for inst in drivers:
            upstream.extend(iterm.getNet() for iterm in inst.getITerms()
                            if iterm.isInputSignal() and iterm.getNet() is not None)
            removed.append((inst.getName(), inst.getMaster().getName()))
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        removed_nets.append(net.getName())
        odb.dbNet_destroy(net)
        stack.extend(upstream)


def clock_leaves(block, clock):
    """nets of the clock's tree below buffers alone, with no clock gate above them, that drive registers"""
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {clock}")
    leaves = {}
    nets = [bterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = function(inst.getMaster().getName())
            if kind in ("BUF", "INV"):
                output = next((other.getNet() for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None:
                    nets.append(output)
            elif kind in FLOPS and iterm.getMTerm().getName() == "CLK":
                sinks.append(inst)
        if sinks:
            leaves[net.getName()] = (net, sinks)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("target")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="the release's synthesised netlist")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--new-chains", required=True)
    parser.add_argument("--leaves", required=True, help="clock pin, net and SS slew of every register")
    parser.add_argument("--leaf-sinks", type=int, default=2)
    parser.add_argument("--leaf-slew-ps", type=float, default=50.0)
    parser.add_argument("--slews", required=True, help="Tcl that loads SS timing and defines leaf_slew")
    parser.add_argument("--hold-cell", default="HB4xp67_ASAP7_75t_L")
    parser.add_argument("--tap-cell", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--tap-loads", type=int, default=2)
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.start)
    block = design.getBlock()
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    lines = []

    def say(line):
        lines.append(line)
        print(f"eco1_edit: {line}", flush=True)

    # structural keys of the new netlist, the release netlist and the database
    netlist = Netlist(args.netlist, db)
    reference = Netlist(args.reference, db)
    table = {}
    db_keys = DatabaseKeys(table, block)
    db_flops = {plain(inst.getName()): inst for inst in block.getInsts()
                if function(inst.getMaster().getName()) in FLOPS}
    new_keys = NetlistKeys(table, netlist, {})
    new_keys.alias = match_unnamed(new_keys, db_keys, netlist, db_flops)
    reference_keys = NetlistKeys(table, reference, {})
    reference_keys.alias = match_unnamed(reference_keys, db_keys, reference, db_flops)
    db_index = collections.defaultdict(list)
    for net in signal_nets(block):
        db_index[db_keys.key(net)].append(net)

    # registers
    new_registers = {new_keys.alias.get(name, name): pins for name, pins in netlist.registers().items()}
    reference_registers = {reference_keys.alias.get(name, name): pins for name, pins in reference.registers().items()}
    added_registers = sorted(set(new_registers) - set(db_flops))
    dropped_registers = sorted(set(db_flops) - set(new_registers))
    changed = read_changed(args.changed)
    unknown = sorted(set(changed) - set(db_flops) - set(new_registers))
    if unknown:
        fail(f"listed registers in neither netlist: {' '.join(unknown[:5])}")
    if dropped_registers:
        fail(f"registers of the database absent from the new netlist: {' '.join(dropped_registers[:5])}")
    common = sorted(set(new_registers) & set(db_flops))
    differs_synthesis = [name for name in common if name in reference_registers and
                         new_keys.key(new_registers[name]["D"]) != reference_keys.key(reference_registers[name]["D"])]
    differs_database = [name for name in common if new_keys.key(new_registers[name]["D"])
                        != db_keys.key(db_flops[name].findITerm("D").getNet())]
    say(f"registers new {len(added_registers)}, listed as changed {len(changed)}, database {len(db_flops)}")
    say(f"unnamed registers paired by their D input: "
        f"{' '.join(f'{new}={old}' for new, old in sorted(new_keys.alias.items())) or 'none'}")
    # synthesis restructures logic far from the change, so these counts bound the change only loosely
    say(f"registers whose D logic differs in structure between the release netlist and the new one: "
        f"{len(differs_synthesis)}")
    say(f"registers whose D logic differs in structure from the database: {len(differs_database)}, "
        f"of them not listed {len([name for name in differs_database if name not in changed])}, which keep their "
        f"release logic for equivalence to prove")

    # estimate from the netlists: cone cells that have no counterpart in the database
    def cone(net, seen):
        if net in seen or new_keys.key(net) in db_index:
            return
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return
        master, pins = netlist.cells[driver[0]]
        if function(master) in FLOPS:
            return
        for pin, input_net in pins.items():
            if pin != driver[1]:
                cone(input_net, seen)

    targets = added_registers + sorted(changed)
    cone_nets = set()
    for name in targets:
        cone(new_registers[name]["D"], cone_nets)
    gates = ties = 0
    leaf_nets = collections.Counter()
    for net in cone_nets:
        master, pins = netlist.cells[netlist.drivers[net][0]]
        kind = function(master)
        if kind in TIES:
            ties += len([load for load in netlist.loads[net] if load])
        elif not is_buffer(kind) and kind not in FLOPS:
            gates += 1
        for pin, input_net in pins.items():
            if pin != netlist.drivers[net][1] and new_keys.key(input_net) in db_index:
                leaf_nets[new_keys.key(input_net)] += 1
    tap_estimate = len([key for key, count in leaf_nets.items() if count > args.tap_loads])
    estimate_cells = len(added_registers) + gates + ties + len(added_registers) + tap_estimate
    estimate_nets = (len(added_registers) + gates + ties + tap_estimate + len(leaf_nets) + len(changed)
                     + math.ceil(len(added_registers) / args.leaf_sinks) + 3 * len(added_registers))
    say(f"estimate cells_added {estimate_cells} (flops {len(added_registers)}, gates {gates}, ties {ties}, "
        f"one hold cell per new scan link {len(added_registers)}, buffers on release nets {tap_estimate})")
    say(f"estimate nets_rerouted {estimate_nets} (new cell outputs {len(added_registers) + gates + ties + tap_estimate}, "
        f"release nets that feed the new logic {len(leaf_nets)}, D nets of changed registers {len(changed)}, "
        f"clock leaves {math.ceil(len(added_registers) / args.leaf_sinks)}, scan links, scan enables and hold "
        f"cells {3 * len(added_registers)}), before the dead logic that the changed registers leave")

    # release state: placement and the pins of every net; cells are locked now and untouched once the new
    # logic is connected, since odb refuses to rewire a pin of an untouched cell
    fill = [inst for inst in block.getInsts() if FILL.match(inst.getMaster().getName())]
    for inst in fill:
        odb.dbInst_destroy(inst)
    say(f"fill cells removed {len(fill)}, placed again by the final stage")
    release_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in block.getInsts()}
    release_pins = {net.getName(): pin_set(net) for net in signal_nets(block)}
    for inst in block.getInsts():
        inst.setPlacementStatus("LOCKED")

    # new registers, then the D logic of every target
    editor = Editor(block, netlist, new_keys, db_index)
    flops = {}
    for name in added_registers:
        inst = editor.make_cell(SCAN_FLOP, escaped(name))
        output = editor.make_net()
        inst.findITerm("QN").connect(output)
        flops[name] = inst
        editor.mapping[new_registers[name]["QN"]] = output

    # hints: a new register sits near the release registers of its cone, a changed one where it is
    def leaf_points(net, seen, points):
        if net in seen:
            return
        seen.add(net)
        key = new_keys.key(net)
        if key in db_index:
            driver = DatabaseKeys.driver(db_index[key][0])
            if isinstance(driver, odb.dbITerm):
                points.append(inst_point(driver.getInst()))
            return
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return
        master, pins = netlist.cells[driver[0]]
        if function(master) in FLOPS:
            points.append(("flop", new_keys.alias.get(driver[0], driver[0])))
            return
        for pin, input_net in pins.items():
            if pin != driver[1]:
                leaf_points(input_net, seen, points)

    hints = {name: inst_point(db_flops[name]) for name in changed}
    for _ in range(4):
        for name in added_registers:
            points = []
            leaf_points(new_registers[name]["D"], set(), points)
            placed = [hints.get(point[1]) if isinstance(point[0], str) else point for point in points]
            placed = [point for point in placed if point]
            if placed:
                hints[name] = (sum(point[0] for point in placed) // len(placed),
                               sum(point[1] for point in placed) // len(placed))

    old_d_nets = []
    unchanged = []
    for name in targets:
        editor.hint = hints.get(name)
        d_net = new_registers[name]["D"]
        if name in flops:
            editor.connect(flops[name].findITerm("D"), editor.copy(d_net))
            continue
        iterm = db_flops[name].findITerm("D")
        source = editor.copy(d_net)
        if source == iterm.getNet():
            unchanged.append(name)
            continue
        old_d_nets.append(iterm.getNet())
        iterm.disconnect()
        editor.connect(iterm, source)
    for name in unchanged:
        say(f"listed register {name} keeps its D net: the new logic is already in the database")

    # a release net that feeds more than a few new pins feeds them through a buffer of its own, so that the
    # repairs can size and buffer the new loads without touching the release net
    new_names = {inst.getName() for inst in editor.added}
    taps = 0
    for name in sorted(editor.reused):
        net = block.findNet(name)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() in new_names]
        if len(loads) <= args.tap_loads:
            continue
        tap = editor.make_cell(args.tap_cell, editor.name("tap"))
        output = editor.make_net()
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(output)
        tap.findITerm(TAP_PINS[0]).connect(net)
        tap.findITerm(TAP_PINS[1]).connect(output)
        taps += 1
    say(f"release nets that feed more than {args.tap_loads} new pins through a new buffer: {taps}")

    # logic that the changed registers leave without loads
    removed = []
    removed_nets = []
    remove_dead(block, old_d_nets, removed, removed_nets)
    removed_names = {name for name, _ in removed}
    removed_release = [(name, master) for name, master in removed if name in release_cells]
    editor.added = [inst for inst in editor.added if inst.getName() not in removed_names]

    # first places: each new cell at the mean of the pins it connects
    positions = {inst.getName(): hints.get(plain(inst.getName())) for inst in editor.added}

    def neighbours(inst):
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
            if len(others) > WIDE_NET:
                others = [other for other in others if other.isOutputSignal()]
            for other in others:
                name = other.getInst().getName()
                if name in positions:
                    if positions[name] is not None:
                        points.append(positions[name])
                else:
                    points.append(centre(other.getBBox()))
            for bterm in net.getBTerms():
                points.append(centre(bterm.getBBox()))
        return points

    for _ in range(30):
        for inst in editor.added:
            points = neighbours(inst)
            if points:
                positions[inst.getName()] = (sum(point[0] for point in points) // len(points),
                                             sum(point[1] for point in points) // len(points))
    core = block.getCoreArea()

    def put(inst, point):
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        inst.setLocation(min(max(point[0] - width // 2, core.xMin()), core.xMax() - width),
                         min(max(point[1] - height // 2, core.yMin()), core.yMax() - height))
        inst.setPlacementStatus("PLACED")

    for inst in editor.added:
        if positions[inst.getName()] is None:
            fail(f"no position for {inst.getName()}")
        put(inst, positions[inst.getName()])

    # legalised around the locked release, untouched from here on
    for inst in block.getInsts():
        if inst.getName() in release_cells:
            inst.setDoNotTouch(True)

    def legalise(cells):
        estimates = {inst.getName(): inst_point(inst) for inst in cells}
        for command in ("set_placement_padding -global -left 1 -right 1", "detailed_placement",
                        "set_placement_padding -global -left 0 -right 0", "check_placement -verbose"):
            if design.evalTclString(f"catch {{{command}}} message") != "0":
                fail(f"{command}: {design.evalTclString('set message')}")
        moves = [distance(estimates[inst.getName()], inst_point(inst)) / dbu for inst in cells]
        say(f"{len(cells)} new cells legalised, mean displacement {sum(moves) / max(1, len(moves)):.2f} um, "
            f"largest {max(moves, default=0):.2f} um")

    legalise(editor.added)

    # clocks: the nearest ungated clk_core leaf with fewer than leaf_sinks new registers, and whose SS clock-pin
    # slew with them stays within leaf_slew_ps on placement parasitics (which give the release leaves within 3 ps of
    # their extracted slew); a leaf over it takes one new register fewer, and the others go to the next nearest
    release_slews = {}
    for line in open(args.leaves):
        fields = line.split()
        if len(fields) == 3:
            release_slews[fields[1]] = max(release_slews.get(fields[1], 0.0), float(fields[2]))
    leaves = clock_leaves(block, "clk_core")
    new_flop_names = {inst.getName() for inst in flops.values()}
    reach = {}
    for name, inst in flops.items():
        point = inst_point(inst)
        reach[name] = sorted((min(distance(point, inst_point(sink)) for sink in sinks
                                  if sink.getName() not in new_flop_names), leaf)
                             for leaf, (net, sinks) in leaves.items() if leaf in release_slews)
    if design.evalTclString(f"catch {{source {args.slews}}} message") != "0":
        fail(f"{args.slews}: {design.evalTclString('set message')}")
    capacity = collections.defaultdict(lambda: args.leaf_sinks)
    for _ in range(8):
        taken = collections.Counter()
        clock_of = {}
        for name in sorted(flops, key=lambda flop: inst_point(flops[flop])):
            choice = next(((distance_to, leaf) for distance_to, leaf in reach[name]
                           if taken[leaf] < capacity[leaf]), None)
            if choice is None:
                fail(f"no clock leaf for {name}")
            iterm = flops[name].findITerm("CLK")
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(leaves[choice[1]][0])
            taken[choice[1]] += 1
            clock_of[name] = [choice[1], choice[0] / dbu, release_slews[choice[1]], 0.0]
        design.evalTclString("estimate_parasitics -placement")
        slews = {leaf: float(design.evalTclString(f"leaf_slew {{{leaf}}}")) for leaf in taken}
        over = {leaf for leaf, slew in slews.items() if slew > args.leaf_slew_ps}
        for name in clock_of:
            clock_of[name][3] = slews[clock_of[name][0]]
        if not over:
            break
        say(f"clock leaves over {args.leaf_slew_ps} ps with the new registers, one fewer each: "
            f"{' '.join(f'{leaf} {slews[leaf]:.1f}' for leaf in sorted(over))}")
        for leaf in over:
            capacity[leaf] = taken[leaf] - 1
    else:
        fail("clock leaves still over the slew limit after eight rounds")
    say(f"clock leaves with new registers {len(taken)}, worst SS slew on placement parasitics "
        f"{max(slews.values()):.1f} ps")

    # scan: each new flop joins the nearest clk_core chain between two neighbours, never behind a synchroniser's
    # first stage; SE comes from the nearer neighbour, and the new link to the next flop gets a hold cell
    chains = json.load(open(args.chains))["chains"]
    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
    chain_of = {}
    placed = list(editor.added)
    holds = []
    for name in sorted(flops, key=lambda flop: inst_point(flops[flop])):
        inst = flops[name]
        point = inst_point(inst)
        best = None
        for chain in chains:
            if chain["domain"] != "clk_core":
                continue
            members = chain["flops"]
            for index in range(len(members) - 1):
                if FIRST_STAGE.search(members[index]):
                    continue
                before, after = inst_point(by_name[members[index]]), inst_point(by_name[members[index + 1]])
                detour = distance(before, point) + distance(point, after) - distance(before, after)
                if best is None or detour < best[0]:
                    best = (detour, chain, index)
        detour, chain, index = best
        before, after = by_name[chain["flops"][index]], by_name[chain["flops"][index + 1]]
        link = after.findITerm("SI").getNet()
        hold = editor.make_cell(args.hold_cell, editor.name("scan_hold"))
        hold.findITerm("A").connect(inst.findITerm("QN").getNet())
        hold_net = editor.make_net()
        hold.findITerm("Y").connect(hold_net)
        inst.findITerm("SI").connect(link)
        # the next flop's scan input is the one pin of a release cell rewired after the release was set untouched,
        # since the link it joins is chosen on legal places; odb refuses the change on an untouched cell
        untouched = after.isDoNotTouch()
        after.setDoNotTouch(False)
        after.findITerm("SI").disconnect()
        after.findITerm("SI").connect(hold_net)
        after.setDoNotTouch(untouched)
        put(hold, inst_point(after))
        holds.append(hold)
        nearer = min((before, after), key=lambda flop: distance(inst_point(flop), point))
        inst.findITerm("SE").connect(nearer.findITerm("SE").getNet())
        chain["flops"].insert(index + 1, name)
        chain["length"] += 1
        chain["parity"] = chain["length"] % 2
        chain["wire_um"] = round(chain["wire_um"] + detour / dbu, 1)
        by_name[name] = inst
        chain_of[name] = (chain["index"], chain["flops"][index], chain["flops"][index + 2], detour / dbu)
    design.evalTclString("global_connect")

    # the hold cells placed around everything else
    for inst in placed:
        inst.setPlacementStatus("LOCKED")
    legalise(holds)
    for inst in placed:
        inst.setPlacementStatus("PLACED")

    # nets whose pins changed lose their wires, and are routed again with the new ones
    changed_nets = []
    for net in signal_nets(block):
        name = net.getName()
        if name in release_pins and release_pins[name] != pin_set(net):
            changed_nets.append(name)
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
    new_net_names = sorted(net.getName() for net in signal_nets(block) if net.getName() not in release_pins)

    # every new cell placed and connected, every release cell where it was, locked and untouched
    for inst in block.getInsts():
        name = inst.getName()
        if name in release_cells:
            master, location = release_cells[name]
            if inst.getMaster().getName() != master or inst.getLocation() != location:
                fail(f"release cell {name} moved or resized")
            if inst.getPlacementStatus() != "LOCKED" or not inst.isDoNotTouch():
                fail(f"release cell {name} is not locked and untouched")
        else:
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet() is None \
                        and not iterm.getMTerm().getIoType() == "OUTPUT":
                    fail(f"{name}/{iterm.getMTerm().getName()} is not connected")

    design.writeDb(args.target)
    with open(args.new_chains, "w") as handle:
        json.dump({"chains": chains}, handle, indent=1)
        handle.write("\n")

    kinds = collections.Counter(inst.getMaster().getName() for inst in editor.added)
    say(f"cells_added {len(editor.added)} ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))})")
    say(f"cells_removed {len(removed_release)}")
    say("cells_resized 0")
    say("cells_moved 0")
    say(f"release nets that feed the new logic {len(editor.reused)}")
    say(f"nets_new {len(new_net_names)}, release nets with new or removed pins {len(changed_nets)}, "
        f"release nets removed {len([name for name in removed_nets if name in release_pins])}")
    lines.append("")
    lines.append("flop chain after before detour_um leaf leaf_reach_um release_slew_ss_ps slew_ss_ps")
    for name in added_registers:
        chain, after, before, detour = chain_of[name]
        leaf, leaf_reach, release_slew, slew = clock_of[name]
        lines.append(f"{name} {chain} {after} {before} {detour:.1f} {leaf} {leaf_reach:.1f} {release_slew:.1f} "
                     f"{slew:.1f}")
    lines.append("")
    lines.append("chain length parity")
    for chain in chains:
        lines.append(f"{chain['index']} {chain['length']} {chain['parity']}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.removed, "w") as handle:
        for name, master in sorted(removed_release):
            handle.write(f"{plain(name)} {master}\n")
    with open(args.nets, "w") as handle:
        for name in new_net_names:
            handle.write(f"new {name}\n")
        for name in sorted(changed_nets):
            handle.write(f"changed {name}\n")
        for name in sorted(removed_nets):
            if name in release_pins:
                handle.write(f"removed {name}\n")


main()
