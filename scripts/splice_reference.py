import argparse
import collections
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
FLOP = re.compile(r"\b(ff|ff_bank)\s*\(")
# latches, clock gates and memories end a cone like a register, but are never spliced
STATE = re.compile(r"\b(latch|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell")
UNNAMED = re.compile(r"^(_\d+_|\$.*)$")


def fail(message):
    sys.exit(f"splice_reference: {message}")


def cell_kinds(liberty_files):
    """register, boundary (other state and macros) or logic, for every cell of the libraries"""
    kinds = {}
    for path in liberty_files:
        text = Path(path).read_text()
        starts = list(CELL.finditer(text))
        if not starts:
            fail(f"{path}: no cell")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if FLOP.search(body):
                kinds[match.group(1)] = "register"
            elif STATE.search(body) or "function" not in body:
                kinds[match.group(1)] = "boundary"
            else:
                kinds[match.group(1)] = "logic"
    return kinds


def netlist_json(netlist, liberty_files, target):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script += f"read_verilog {netlist}; write_json {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {netlist}:\n{result.stderr.strip()}")
    return json.loads(target.read_text())


def top_module(design, path):
    tops = [name for name, module in design["modules"].items()
            if not int(module.get("attributes", {}).get("blackbox", "0"), 2)]
    if len(tops) != 1:
        fail(f"{path}: expected one module besides the cells, found {len(tops)}: {' '.join(tops[:5])}")
    return tops[0]


def bit_names(netnames):
    names = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                label = offset + (width - 1 - index if net.get("upto") else index)
                names[bit] = name if width == 1 else f"{name}[{label}]"
    return names


class Netlist:
    """one flat gate netlist: its ports, its cells with their kind, and the driver of every net bit"""

    def __init__(self, path, design, kinds):
        self.path = path
        self.top = top_module(design, path)
        self.design = design
        self.module = design["modules"][self.top]
        self.ports = self.module["ports"]
        self.cells = self.module["cells"]
        self.names = bit_names(self.module["netnames"])
        self.kind = {}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "inout":
                fail(f"{path}: inout port {name}")
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = (None, name, index)
        for name, cell in self.cells.items():
            kind = kinds.get(cell["type"])
            if kind is None:
                fail(f"{path}: cell {name} is a {cell['type']}, which no library given defines")
            self.kind[name] = kind
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction not in ("input", "output"):
                    fail(f"{path}: pin {name}/{pin} has direction {direction}")
                if direction == "input":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        fail(f"{path}: net {self.names.get(bit, bit)} has more than one driver")
                    self.driver[bit] = (name, pin, index)
        self.registers = {name for name, kind in self.kind.items() if kind == "register"}

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input"]

    def input_key(self, name):
        return (self.cells[name]["type"], tuple((pin, tuple(bits)) for pin, bits in self.inputs(name)))


def pair_unnamed(base, patched):
    """registers without a name in the patched netlist, paired with those of the base through the named registers
    whose inputs they share (synthesis leaves such clones where it duplicates a register)"""
    def clones(netlist):
        by_inputs = collections.defaultdict(set)
        for name in netlist.registers:
            by_inputs[netlist.input_key(name)].add(name)
        groups = collections.defaultdict(list)
        for name in sorted(netlist.registers):
            if UNNAMED.match(name):
                named = frozenset(other for other in by_inputs[netlist.input_key(name)] if not UNNAMED.match(other))
                groups[named].append(name)
        return groups

    base_groups = clones(base)
    pairs = {}
    for named, names in clones(patched).items():
        if not named:
            fail(f"unnamed register {names[0]} of the patched netlist shares its inputs with no named register")
        partners = base_groups.get(named, [])
        if len(partners) != len(names):
            fail(f"unnamed registers {' '.join(names)} of the patched netlist, clones of {' '.join(sorted(named))}, "
                 f"have {len(partners)} counterparts in the base")
        pairs.update(zip(names, partners))
    return pairs


def read_changed(path):
    changed = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            name, _, reason = line.partition(" ")
            if not reason.strip():
                fail(f"{path}: {name} has no reason")
            changed[name] = reason.strip()
    return changed


class Splice:
    """the base module, edited in place: cones of the patched netlist copied in under a prefix"""

    def __init__(self, base, patched, pairs, prefix):
        self.base = base
        self.patched = patched
        self.pairs = pairs
        self.prefix = prefix
        self.module = base.module
        self.taken = set(self.module["cells"]) | set(self.module["netnames"])
        self.next_bit = 1 + max(bit for net in self.module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))
        self.mapping = {}
        self.copied = []

    def claim(self, name, what):
        if name in self.taken:
            fail(f"name clash: {what} {name} is already a cell or net of the base")
        self.taken.add(name)

    def new_net(self, patched_bit):
        name = self.prefix + self.patched.names.get(patched_bit, f"net{patched_bit}")
        self.claim(name, "net")
        bit = self.next_bit
        self.next_bit += 1
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def cut(self, bit):
        """the base's net for a cone input of the patched netlist: a port, a register, a macro or a constant"""
        if not isinstance(bit, int):
            return bit
        if bit in self.mapping:
            return self.mapping[bit]
        driver = self.patched.driver.get(bit)
        if driver is None:
            fail(f"net {self.patched.names.get(bit, bit)} of the patched netlist has no driver")
        cell, pin, index = driver
        if cell is None:
            port = self.base.ports.get(pin)
            if port is None or port["direction"] != "input" or len(port["bits"]) <= index:
                fail(f"cut net missing from the base: input port {pin}[{index}]")
            return port["bits"][index]
        name = self.pairs.get(cell, cell)
        base_cell = self.base.cells.get(name)
        bits = base_cell["connections"].get(pin) if base_cell else None
        if bits is None or len(bits) <= index or base_cell["port_directions"].get(pin) != "output":
            fail(f"cut net missing from the base: {self.patched.kind[cell]} output {name}/{pin}[{index}]")
        if self.base.kind[name] != self.patched.kind[cell]:
            fail(f"{name} is a {self.base.kind[name]} in the base and a {self.patched.kind[cell]} in the patched netlist")
        return bits[index]

    def cone(self, bits):
        """logic cells of the patched netlist between these nets and the cut"""
        cells = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.mapping:
                continue
            seen.add(bit)
            driver = self.patched.driver.get(bit)
            if driver is None or driver[0] is None or self.patched.kind[driver[0]] != "logic":
                continue
            if driver[0] not in cells:
                cells.add(driver[0])
                stack.extend(bit for _, input_bits in self.patched.inputs(driver[0]) for bit in input_bits
                             if isinstance(bit, int))
        return cells

    def copy(self, cells):
        for name in sorted(cells):
            cell = self.patched.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.mapping[bit] = self.new_net(bit)
        for name in sorted(cells):
            cell = self.patched.cells[name]
            copy = json.loads(json.dumps(cell))
            copy["attributes"] = {}
            copy["connections"] = {pin: [self.cut(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            self.claim(self.prefix + name, "cell")
            self.module["cells"][self.prefix + name] = copy
            self.copied.append(self.prefix + name)

    def drive(self, bits, left_out=False):
        """the reference's nets for these nets of the patched netlist; left out, a cone reads as constant 0"""
        if left_out:
            return [self.cut(bit) if self.is_cut(bit) else "0" for bit in bits]
        self.copy(self.cone(bits))
        return [self.cut(bit) for bit in bits]

    def is_cut(self, bit):
        if not isinstance(bit, int):
            return True
        driver = self.patched.driver.get(bit)
        return driver is None or driver[0] is None or self.patched.kind[driver[0]] != "logic"


def sweep(module, kinds, start_bits):
    """logic of the base that the spliced registers leave without loads"""
    loads = collections.Counter()
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][pin] == "input":
                    loads[bit] += 1
                else:
                    drivers[bit] = name
    for port in module["ports"].values():
        if port["direction"] == "output":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    removed = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        name = drivers.get(bit)
        if name is None or name in removed or kinds[module["cells"][name]["type"]] != "logic":
            continue
        cell = module["cells"][name]
        outputs = [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                   for bit in bits if isinstance(bit, int)]
        if any(loads[output] for output in outputs):
            continue
        removed.add(name)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for input_bit in bits:
                    if isinstance(input_bit, int):
                        loads[input_bit] -= 1
                        stack.append(input_bit)
    dead_bits = set()
    for name in removed:
        cell = module["cells"].pop(name)
        dead_bits.update(bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                         for bit in bits if isinstance(bit, int) and not loads[bit])
    dead_nets = [name for name, net in module["netnames"].items() if net["bits"] and set(net["bits"]) <= dead_bits]
    for name in dead_nets:
        del module["netnames"][name]
    return sorted(removed)


def reads_new(patched, new_registers):
    """whether a net of the patched netlist reads a new register through logic alone"""
    memo = {}

    def reaches(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            driver = patched.driver.get(bit)
            if driver is None or driver[0] is None or patched.kind[driver[0]] != "logic":
                memo[bit] = driver is not None and driver[0] in new_registers
                stack.pop()
                continue
            inputs = [input_bit for _, bits in patched.inputs(driver[0]) for input_bit in bits
                      if isinstance(input_bit, int)]
            missing = [input_bit for input_bit in inputs if input_bit not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[bit] = any(memo[input_bit] for input_bit in inputs)
            stack.pop()
        return memo[start]

    return reaches


def main():
    parser = argparse.ArgumentParser(description="a synthesised reference for an ECO: the base netlist with the "
                                     "changed and new registers' cones taken from the patched netlist")
    parser.add_argument("base", help="the release's synthesised netlist")
    parser.add_argument("patched", help="the patched sources' synthesised netlist")
    parser.add_argument("--changed", required=True, help="registers whose logic the ECO changes, each with a reason")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell and macro of both")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="the summary, which is also printed, and every spliced register")
    parser.add_argument("--leave-out", action="append", default=[], metavar="REGISTER",
                        help="a register of the change that keeps the base's logic, or reads 0 if it is new")
    parser.add_argument("--prefix", default="eco_reference_", help="prefix of copied cells and nets")
    args = parser.parse_args()

    kinds = cell_kinds(args.liberty)
    with tempfile.TemporaryDirectory() as work:
        base = Netlist(args.base, netlist_json(args.base, args.liberty, Path(work) / "base.json"), kinds)
        patched = Netlist(args.patched, netlist_json(args.patched, args.liberty, Path(work) / "patched.json"), kinds)
    if base.top != patched.top:
        fail(f"top modules differ: {base.top} and {patched.top}")
    for name, port in patched.ports.items():
        other = base.ports.get(name)
        if other is None or other["direction"] != port["direction"] or len(other["bits"]) != len(port["bits"]):
            fail(f"port {name} differs between the base and the patched netlist")
    if set(base.ports) != set(patched.ports):
        fail(f"ports of the base absent from the patched netlist: {' '.join(sorted(set(base.ports) - set(patched.ports)))}")

    # macros and clock gates are cut points, so the ECO must keep them as they are
    for name in sorted(set(base.cells) | set(patched.cells)):
        kinds_of = {netlist.kind.get(name) for netlist in (base, patched)}
        if "boundary" in kinds_of:
            types = [netlist.cells[name]["type"] if name in netlist.cells else "nothing" for netlist in (base, patched)]
            if types[0] != types[1]:
                fail(f"{name} is a {types[0]} in the base and a {types[1]} in the patched netlist; "
                     f"only registers can be spliced")

    # registers by name, unnamed clones by the named registers they copy
    pairs = pair_unnamed(base, patched)
    patched_names = {name: pairs.get(name, name) for name in patched.registers}
    base_names = set(base.registers)
    removed = sorted(base_names - set(patched_names.values()))
    if removed:
        fail(f"registers of the base absent from the patched netlist: {' '.join(removed[:10])}")
    new = sorted(name for name, base_name in patched_names.items() if base_name not in base_names)

    changed = read_changed(args.changed)
    by_base_name = {base_name: name for name, base_name in patched_names.items()}
    unknown = sorted(name for name in changed if name not in by_base_name)
    if unknown:
        fail(f"listed registers not found in the patched netlist: {' '.join(unknown)}")
    listed = sorted(by_base_name[name] for name in changed if name in base_names)

    # clones of a spliced register take its logic too
    by_inputs = collections.defaultdict(set)
    for name in patched.registers:
        by_inputs[patched.input_key(name)].add(name)
    targets = set(listed) | set(new)
    clones = sorted({other for name in targets for other in by_inputs[patched.input_key(name)]} - targets)
    targets.update(clones)

    left_out = set()
    for name in args.leave_out:
        if name not in by_base_name or by_base_name[name] not in targets:
            fail(f"--leave-out {name}: not a register of the change")
        left_out.add(by_base_name[name])

    reaches = reads_new(patched, set(new))
    stray = []
    for name in sorted(patched.cells):
        if name in targets or patched.kind[name] == "logic":
            continue
        if any(reaches(bit) for _, bits in patched.inputs(name) for bit in bits if isinstance(bit, int)):
            stray.append(name)
    for name, port in sorted(patched.ports.items()):
        if port["direction"] == "output" and any(reaches(bit) for bit in port["bits"] if isinstance(bit, int)):
            stray.append(f"port {name}")
    if stray:
        fail(f"logic outside the change reads new registers, so list it as changed: {' '.join(stray[:10])}")

    # new registers first, since the cones read them
    splice = Splice(base, patched, pairs, args.prefix)
    for name in new:
        cell = patched.cells[name]
        copy = json.loads(json.dumps(cell))
        copy["attributes"] = {}
        copy["connections"] = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                copy["connections"][pin] = [splice.new_net(bit) if isinstance(bit, int) else bit for bit in bits]
                splice.mapping.update(zip(bits, copy["connections"][pin]))
        splice.claim(name, "register")
        base.module["cells"][name] = copy
        base.kind[name] = "register"

    # every input of a spliced register takes its cone from the patched netlist
    old_bits = []
    rewired = 0
    for name in sorted(targets):
        base_name = patched_names[name]
        cell = base.module["cells"][base_name]
        if base_name in base_names and cell["type"] != patched.cells[name]["type"]:
            fail(f"register {base_name} is a {cell['type']} in the base and a {patched.cells[name]['type']} "
                 f"in the patched netlist")
        for pin, bits in patched.inputs(name):
            if name in left_out and base_name in base_names:
                continue
            source = splice.drive(bits, name in left_out)
            if cell["connections"].get(pin) != source:
                old_bits.extend(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
                cell["connections"][pin] = source
                rewired += 1
    removed_cells = sweep(base.module, kinds, old_bits)

    # reference netlist, through Yosys so that its names and declarations read as synthesis writes them
    design = {"creator": patched.design.get("creator", ""), "modules": {
        name: module for name, module in base.design["modules"].items() if name != base.top}}
    design["modules"][base.top] = base.module
    with tempfile.TemporaryDirectory() as work:
        spliced = Path(work) / "spliced.json"
        spliced.write_text(json.dumps(design))
        script = f"read_json {spliced}; hierarchy -top {base.top}; check -assert; " \
                 f"write_verilog -noattr -noexpr -nohex -nodec {Path(args.out).resolve()}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys refused the spliced netlist:\n{result.stderr.strip()}")

    lines = [
        f"base {args.base}, patched {args.patched}, changes {args.changed}",
        f"registers base {len(base_names)}, patched {len(patched.registers)}, unnamed pairs "
        f"{' '.join(f'{new_name}={old}' for new_name, old in sorted(pairs.items())) or 'none'}",
        f"registers spliced {len(targets)}: listed {len(listed)}, new {len(new)}, clones {len(clones)}"
        f"{' (' + ' '.join(clones) + ')' if clones else ''}",
        f"left out {len(left_out)}{': ' + ' '.join(sorted(left_out)) if left_out else ''}",
        f"register pins rewired {rewired}, cells copied {len(splice.copied)}, base cells swept {len(removed_cells)}",
        f"cells in the reference {len(base.module['cells'])}",
        f"reference {args.out}",
    ]
    print("\n".join(lines))
    lines.append("spliced register, cone source")
    clone_of = {other: name for name in sorted(set(listed) | set(new)) for other in by_inputs[patched.input_key(name)]}
    for name in sorted(targets):
        base_name = patched_names[name]
        how = changed.get(base_name) or ("new" if name in new else f"clone of {clone_of[name]}")
        if name in left_out:
            how = f"left out, {'reads 0' if name in new else 'keeps the base logic'} ({how})"
        lines.append(f"{base_name}, {how}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
