import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
FLOP = re.compile(r"\b(ff|ff_bank)\s*\(")
UNNAMED = re.compile(r"^(_\d+_|\$.*)$")
STATE = re.compile(r"\b(latch|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell")
# minimised over the collapsed function; on the spare library the area mapper leaves fewer gates than map -a
ABC_SCRIPT = "+strash;dc2;collapse;sop;strash;dc2;dch,-f;amap;topo"


def fail(message):
    sys.exit(f"eco2_map: {message}")


def run(command, log, what):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{what} stopped (exit {result.returncode}), log in {log}:\n{result.stderr.strip()[-2000:]}")
    return result.stdout


def liberty_cells(paths):
    """each cell's kind (register, boundary or logic) and its group's text, from every library given"""
    kinds = {}
    groups = {}
    headers = {}
    for path in paths:
        text = Path(path).read_text()
        starts = list(CELL.finditer(text))
        if not starts:
            fail(f"{path}: no cell")
        headers[path] = text[:starts[0].start()]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else text.rindex("}")
            body = text[match.start():end]
            if FLOP.search(body):
                kinds[match.group(1)] = "register"
            elif STATE.search(body) or "function" not in body:
                kinds[match.group(1)] = "boundary"
            else:
                kinds[match.group(1)] = "logic"
            groups[match.group(1)] = (path, body)
    return kinds, groups, headers


def spare_liberty(masters, groups, headers, target):
    """a run-time library of the spare masters alone, on the header of the first one's library"""
    missing = [master for master in masters if master not in groups]
    if missing:
        fail(f"no library defines {' '.join(missing)}")
    first = groups[masters[0]][0]
    text = headers[first]
    for master in masters:
        text += groups[master][1].rstrip() + "\n"
    text += "}\n"
    Path(target).write_text(text)


def netlist_json(netlist, liberty_files, target, log):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script += f"read_verilog {netlist}; write_json {target}"
    run(["yosys", "-p", script], log, f"yosys reading {netlist}")
    return json.loads(Path(target).read_text())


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
    def __init__(self, path, design, kinds):
        tops = [name for name, module in design["modules"].items()
                if not int(module.get("attributes", {}).get("blackbox", "0"), 2)]
        if len(tops) != 1:
            fail(f"{path}: expected one module besides the cells, found {len(tops)}")
        self.path = path
        module = design["modules"][tops[0]]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = bit_names(module["netnames"])
        self.kind = {}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = (None, name, index)
        # cells that no library defines, such as taps, have no pin and take no part
        for name in [name for name, cell in self.cells.items() if cell["type"] not in kinds]:
            if self.cells[name]["connections"]:
                fail(f"{path}: cell {name} is a {self.cells[name]['type']}, which no library given defines")
            del self.cells[name]
        for name, cell in self.cells.items():
            self.kind[name] = kinds[cell["type"]]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            fail(f"{path}: net {self.names.get(bit, bit)} has more than one driver")
                        self.driver[bit] = (name, pin, index)

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input"]

    def pin_bit(self, cell, pin):
        if cell not in self.cells:
            fail(f"{self.path}: no cell {cell}")
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            fail(f"{self.path}: {cell} has no single-bit pin {pin}")
        return bits[0]

    def cut_key(self, bit):
        """what a cone input is, by the same name in every netlist: a port bit, a register's or a macro's output
        pin, or a constant"""
        if bit in ("0", "1"):
            return ("const", bit)
        if not isinstance(bit, int):
            fail(f"{self.path}: undefined bit {bit} in a cone")
        driver = self.driver.get(bit)
        if driver is None:
            fail(f"{self.path}: net {self.names.get(bit, bit)} in a cone has no driver")
        cell, pin, index = driver
        if cell is None:
            return ("port", pin, index)
        return ("pin", cell, pin, index)

    def cone(self, bit):
        """logic cells between the bit and the cut, and the cut bits"""
        cells = set()
        cut = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current) if isinstance(current, int) else None
            if driver is None or driver[0] is None or self.kind[driver[0]] != "logic":
                cut.add(current)
                continue
            if driver[0] not in cells:
                cells.add(driver[0])
                stack.extend(input_bit for _, bits in self.inputs(driver[0]) for input_bit in bits)
        return cells, cut


def net_name(netlist, bit):
    if bit not in netlist.names:
        fail(f"{netlist.path}: a net without a name in a cone")
    return netlist.names[bit]


def bus_bit(name, port, index):
    width = len(port["bits"])
    if width == 1:
        return name
    label = port.get("offset", 0) + (width - 1 - index if port.get("upto") else index)
    return f"{name}[{label}]"


def port_name(key):
    return "cut_" + re.sub(r"\W", "_", "_".join(str(part) for part in key))


def cone_module(netlist, module_name, cells, inputs, output_bit, names):
    """a Verilog module of the cone: the cut inputs as ports in the given order, the cone output as d"""
    def net(bit):
        if bit in names:
            return names[bit]
        if bit in ("0", "1"):
            return f"1'b{bit}"
        return f"n{bit}"

    lines = [f"module {module_name} ({', '.join(inputs)}, d);"]
    lines += [f"  input {name};" for name in inputs]
    lines.append("  output d;")
    internal = sorted({bit for name in cells for bits in netlist.cells[name]["connections"].values() for bit in bits
                       if isinstance(bit, int) and bit not in names}, key=str)
    lines += [f"  wire n{bit};" for bit in internal]
    for index, name in enumerate(sorted(cells)):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} cell{index} ({pins});")
    lines.append(f"  assign d = {net(output_bit)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Change:
    """one changed register: its D cones in the base and patched netlists over the cut inputs of both"""

    def __init__(self, register, base, patched, pin):
        self.register = register
        self.base = base
        self.patched = patched
        self.label = re.sub(r"\W+", "_", register.replace("_reg", "")).strip("_")
        if register not in base.cells or register not in patched.cells:
            fail(f"{register} is not a cell of both netlists")
        if base.kind[register] != "register" or patched.kind[register] != "register":
            fail(f"{register} is not a register in both netlists")
        if base.cells[register]["type"] != patched.cells[register]["type"]:
            fail(f"{register} is a {base.cells[register]['type']} in the base and a "
                 f"{patched.cells[register]['type']} in the patched netlist")
        self.pin = pin
        self.base_bit = base.pin_bit(register, pin)
        self.patched_bit = patched.pin_bit(register, pin)
        self.base_cells, base_cut = base.cone(self.base_bit)
        self.patched_cells, patched_cut = patched.cone(self.patched_bit)
        self.keys = {}
        for netlist, cut in ((base, base_cut), (patched, patched_cut)):
            for bit in cut:
                self.keys.setdefault(netlist.cut_key(bit), []).append((netlist, bit))
        # every cut input of the patched cone must be a net of the base, reached by the same driver
        self.base_nets = {}
        for key in self.keys:
            if key[0] == "const":
                continue
            if key[0] == "port":
                port = base.ports.get(key[1])
                if port is None or port["direction"] != "input" or len(port["bits"]) <= key[2]:
                    fail(f"{register}: cut input port {key[1]}[{key[2]}] is not in the base netlist")
                bit = port["bits"][key[2]]
            else:
                cell, pin, index = key[1:]
                # synthesis numbers unnamed cells afresh in each run, so such a name says nothing across netlists
                if UNNAMED.match(cell):
                    fail(f"{register}: cut input {cell}/{pin} is an unnamed cell")
                if cell not in base.cells or base.kind[cell] == "logic":
                    fail(f"{register}: cut input {cell}/{pin} is not a register or macro of the base netlist")
                bits = base.cells[cell]["connections"].get(pin, [])
                if len(bits) <= index:
                    fail(f"{register}: cut input {cell}/{pin}[{index}] is not in the base netlist")
                bit = bits[index]
            self.base_nets[key] = net_name(base, bit)
        self.inputs = sorted(key for key in self.keys if key[0] != "const")
        self.old_net = net_name(base, self.base_bit)

    def driver(self, key):
        """the driver of a cut input as the database names it: a port bit, or an instance's pin"""
        if key[0] == "port":
            port = self.base.ports[key[1]]
            return {"port": bus_bit(key[1], port, key[2])}
        cell, pin, index = key[1:]
        connections = self.base.cells[cell]["connections"][pin]
        if len(connections) == 1:
            return {"instance": cell, "pin": pin}
        return {"instance": cell, "pin": f"{pin}[{index}]"}

    def module(self, netlist, which, module_name):
        names = {}
        for key, members in self.keys.items():
            for member_netlist, bit in members:
                if member_netlist is netlist and key[0] != "const":
                    names[bit] = port_name(key)
        cells = self.base_cells if which == "base" else self.patched_cells
        output = self.base_bit if which == "base" else self.patched_bit
        return cone_module(netlist, module_name, cells, [port_name(key) for key in self.inputs], output, names)


def map_difference(change, base, patched, work, function_libs, spare_lib):
    ports = [port_name(key) for key in change.inputs]
    text = change.module(base, "base", "eco2_base_cone") + change.module(patched, "patched", "eco2_patched_cone")
    connections = ", ".join(f".{name}({name})" for name in ports)
    text += f"module eco2_difference ({', '.join(ports)}, difference);\n"
    text += "".join(f"  input {name};\n" for name in ports)
    text += "  output difference;\n  wire old_d, new_d;\n"
    text += f"  eco2_base_cone old_cone ({connections}, .d(old_d));\n"
    text += f"  eco2_patched_cone new_cone ({connections}, .d(new_d));\n"
    text += "  assign difference = old_d ^ new_d;\nendmodule\n"
    source = work / f"{change.label}_difference.v"
    source.write_text(text)
    mapped = work / f"{change.label}_mapped.json"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in function_libs)
    # flatten drops the library's cell modules, so the spare cells are read again before the check
    script += (f"read_verilog {source}; hierarchy -check -top eco2_difference; flatten; opt -full; techmap; opt -full; "
               f"abc -liberty {spare_lib} -script {ABC_SCRIPT}; opt_clean -purge; read_liberty -lib {spare_lib}; "
               f"check -assert; stat -liberty {spare_lib}; write_json {mapped}")
    run(["yosys", "-p", script], work / f"{change.label}_map.log", "yosys mapping the difference")
    design = json.loads(mapped.read_text())
    return design["modules"]["eco2_difference"]


def build_patch(change, module, spares):
    """the mapped difference as spare gates on the base netlist's nets, and the XOR that joins it to the old D"""
    by_master = {master: kind for kind, master in spares}
    names = bit_names(module["netnames"])
    port_of = {port_name(key): key for key in change.inputs}
    nets = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            nets[port["bits"][0]] = change.base_nets[port_of[name]]
    output_bit = module["ports"]["difference"]["bits"][0]
    difference_net = f"eco2_{change.label}_difference"
    gates = []
    internal = 0
    cells = sorted(module["cells"].items(), key=lambda item: item[0])
    for name, cell in cells:
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                if bits[0] == output_bit:
                    nets[bits[0]] = difference_net
                else:
                    internal += 1
                    nets[bits[0]] = f"eco2_{change.label}_n{internal}"
    if output_bit not in nets:
        # the difference is an input or a constant: no gate of the mapping drives it
        fail(f"{change.register}: the mapped difference is {names.get(output_bit, output_bit)}, driven by no gate")
    for index, (name, cell) in enumerate(cells):
        if cell["type"] not in by_master:
            fail(f"{change.register}: the mapping used {cell['type']}, which is no spare master")
        gate = {"name": f"eco2_{change.label}_g{index + 1}", "kind": by_master[cell["type"]], "master": cell["type"],
                "inputs": {}, "output": None}
        for pin, bits in sorted(cell["connections"].items()):
            if bits[0] in ("0", "1"):
                fail(f"{change.register}: gate input {cell['type']}/{pin} is the constant {bits[0]}")
            if cell["port_directions"][pin] == "output":
                gate["output"] = [pin, nets[bits[0]]]
            else:
                gate["inputs"][pin] = nets[bits[0]]
        gates.append(gate)
    xor = [master for kind, master in spares if kind == "xor2"]
    if not xor:
        fail("no xor2 spare master given")
    d_net = f"eco2_{change.label}_d"
    old_net = change.old_net
    gates.append({"name": f"eco2_{change.label}_join", "kind": "xor2", "master": xor[0],
                  "inputs": {"A": old_net, "B": difference_net}, "output": ["Y", d_net]})
    read = {net for gate in gates for net in gate["inputs"].values()}
    inputs = {change.base_nets[key]: change.driver(key) for key in change.inputs if change.base_nets[key] in read}
    inputs[old_net] = {"register_pin": [change.register, change.pin]}
    return {"register": change.register, "pin": change.pin, "old_net": old_net, "net": d_net,
            "difference": difference_net, "inputs": inputs, "gates": gates}


def patch_module(change, patch, module_name):
    """the register's new D as the old cone and the patch's gates, on the cone's cut ports"""
    port_of = {change.base_nets[key]: port_name(key) for key in change.inputs}
    local = {patch["old_net"]: "old_d"}
    lines = [f"module {module_name} ({', '.join(port_name(key) for key in change.inputs)}, d);"]
    lines += [f"  input {port_name(key)};" for key in change.inputs]
    lines.append("  output d;")
    lines.append("  wire old_d;")
    for gate in patch["gates"]:
        local.setdefault(gate["output"][1], re.sub(r"\W", "_", gate["output"][1]))
        lines.append(f"  wire {local[gate['output'][1]]};")
    connections = ", ".join(f".{port_name(key)}({port_name(key)})" for key in change.inputs)
    lines.append(f"  eco2_base_cone old_cone ({connections}, .d(old_d));")

    def net(name):
        if name in local:
            return local[name]
        if name in port_of:
            return port_of[name]
        fail(f"{change.register}: patch net {name} is neither a cut input, the old D nor a gate output")

    for gate in patch["gates"]:
        pins = [f".{pin}({net(name)})" for pin, name in sorted(gate["inputs"].items())]
        pins.append(f".{gate['output'][0]}({net(gate['output'][1])})")
        instance = re.sub(r"\W", "_", gate["name"])
        lines.append(f"  {gate['master']} {instance} ({', '.join(pins)});")
    lines.append(f"  assign d = {net(patch['net'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(change, base, gold_text, gold_label, patch, work, function_libs):
    """ABC's cec on the register's new D: the old cone with the patch against the given cone"""
    gate_source = work / f"{change.label}_patch_d.v"
    gate_source.write_text(change.module(base, "base", "eco2_base_cone") + patch_module(change, patch, "eco2_cone"))
    gold_source = work / f"{change.label}_{gold_label}_d.v"
    gold_source.write_text(gold_text)
    reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in function_libs)
    blifs = []
    for source in (gate_source, gold_source):
        blif = source.with_suffix(".blif")
        script = reads + (f"read_verilog {source}; hierarchy -check -top eco2_cone; flatten; techmap; "
                          f"opt_clean -purge; check -assert; write_blif {blif}")
        run(["yosys", "-p", script], source.with_suffix(".log"), f"yosys reading {source}")
        blifs.append(blif)
    output = run(["yosys-abc", "-c", f"cec {blifs[0]} {blifs[1]}"], work / f"{change.label}_{gold_label}_cec.log",
                 "abc cec")
    if "Networks are equivalent" in output:
        return "equivalent"
    if "NOT EQUIVALENT" in output:
        return "not equivalent"
    return "undecided"


def other_cone(change, netlist):
    """the register's D cone in another netlist, on the same cut ports as the base and patched cones"""
    bit = netlist.pin_bit(change.register, change.pin)
    cells, cut = netlist.cone(bit)
    names = {}
    known = set(change.inputs)
    for cut_bit in cut:
        key = netlist.cut_key(cut_bit)
        if key[0] == "const":
            continue
        if key not in known:
            fail(f"{change.register}: {netlist.path} reads {key} in the cone, which neither the base nor the "
                 f"patched cone reads")
        names[cut_bit] = port_name(key)
    return cone_module(netlist, "eco2_cone", cells, [port_name(key) for key in change.inputs], bit, names)


def read_changed(path):
    changed = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            name, _, reason = line.partition(" ")
            if not reason.strip():
                fail(f"{path}: {name} has no reason")
            changed.append(name)
    if not changed:
        fail(f"{path}: no register")
    return changed


def main():
    parser = argparse.ArgumentParser(description="ECO patch of each changed register as spare gates, proved")
    parser.add_argument("--base", required=True, help="the synthesised netlist of the database")
    parser.add_argument("--patched", required=True, help="the patched sources' synthesised netlist")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell and macro of both")
    parser.add_argument("--spares", nargs="+", required=True, metavar="KIND:MASTER")
    parser.add_argument("--pin", default="D", help="the data pin of the registers")
    parser.add_argument("--work", required=True, help="folder of the run-time library, cones and logs")
    parser.add_argument("--patch", required=True, help="the mapped patch (JSON); read, not written, with --prove")
    parser.add_argument("--prove", action="store_true", help="prove the given patch and map nothing")
    parser.add_argument("--netlist", action="append", default=[],
                        help="also prove the changed registers' cones of this netlist (the spliced reference, the "
                        "edited database)")
    parser.add_argument("--verilog", help="the mapped patch as a netlist")
    parser.add_argument("--report")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    spares = [tuple(item.split(":", 1)) for item in args.spares]
    kinds, groups, headers = liberty_cells(args.liberty)
    function_libs = [path for path in args.liberty if any(kinds[name] != "boundary" for name in kinds
                                                         if groups[name][0] == path)]
    spare_lib = work / "spare_cells.lib"
    spare_liberty([master for _, master in spares if kinds.get(master) == "logic"], groups, headers, spare_lib)

    base = Netlist(args.base, netlist_json(args.base, args.liberty, work / "base.json", work / "base_json.log"), kinds)
    patched = Netlist(args.patched, netlist_json(args.patched, args.liberty, work / "patched.json",
                                                 work / "patched_json.log"), kinds)
    others = [Netlist(path, netlist_json(path, args.liberty, work / f"netlist{index}.json",
                                         work / f"netlist{index}_json.log"), kinds)
              for index, path in enumerate(args.netlist)]

    changes = []
    for register in read_changed(args.changed):
        changes.append(Change(register, base, patched, args.pin))

    if args.prove:
        patches = {patch["register"]: patch for patch in json.loads(Path(args.patch).read_text())["patches"]}
    else:
        patches = {}
        for change in changes:
            module = map_difference(change, base, patched, work, function_libs, spare_lib)
            patches[change.register] = build_patch(change, module, spares)

    lines = []
    failed = []
    for change in changes:
        patch = patches.get(change.register)
        if patch is None:
            fail(f"{args.patch}: no patch for {change.register}")
        # the edit finds each input by the driver that the patch names, so the drivers must be the cone's own
        for key in change.inputs:
            name = change.base_nets[key]
            if name in patch["inputs"] and patch["inputs"][name] != change.driver(key):
                fail(f"{args.patch}: input {name} names the driver {patch['inputs'][name]}, the base netlist "
                     f"{change.driver(key)}")
        verdict = prove(change, base, change.module(patched, "patched", "eco2_cone"), "patched", patch, work,
                        function_libs)
        lines.append(f"proof {change.register}: old D xor mapped difference against the patched cone: {verdict}")
        if verdict != "equivalent":
            failed.append(change.register)
        for index, other in enumerate(others):
            verdict = prove(change, base, other_cone(change, other), f"netlist{index}", patch, work, function_libs)
            lines.append(f"proof {change.register}: old D xor mapped difference against the cone of {other.path}: "
                         f"{verdict}")
            if verdict != "equivalent":
                failed.append(change.register)

    if not args.prove:
        Path(args.patch).write_text(json.dumps({"generator": "scripts/eco2_map.py", "base": args.base,
                                                "patched": args.patched, "patches": list(patches.values())},
                                               indent=1) + "\n")
        if args.verilog:
            Path(args.verilog).write_text(patch_netlist(patches.values()))
        lines = summary(changes, patches) + lines
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if failed:
        fail(f"the patch is not proved for {' '.join(sorted(set(failed)))}")


def patch_netlist(patches):
    lines = ["// the mapped ECO patch on the base netlist's nets, written by scripts/eco2_map.py"]
    for patch in patches:
        inputs = sorted(patch["inputs"])
        outputs = [patch["net"]]
        internal = sorted({gate["output"][1] for gate in patch["gates"]} - set(outputs))
        name = re.sub(r"\W", "_", patch["register"])
        ports = [f"\\{net} " for net in inputs + outputs]
        lines.append(f"module eco2_patch_{name} ({', '.join(ports)});")
        lines += [f"  input \\{net} ;" for net in inputs]
        lines += [f"  output \\{net} ;" for net in outputs]
        lines += [f"  wire \\{net} ;" for net in internal]
        for gate in patch["gates"]:
            pins = [f".{pin}(\\{net} )" for pin, net in sorted(gate["inputs"].items())]
            pins.append(f".{gate['output'][0]}(\\{gate['output'][1]} )")
            lines.append(f"  {gate['master']} {gate['name']} ({', '.join(pins)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def summary(changes, patches):
    lines = []
    for change in changes:
        patch = patches[change.register]
        kinds = collections.Counter(gate["kind"] for gate in patch["gates"])
        lines.append(f"register {change.register} pin {change.pin}: old net {patch['old_net']}, new net {patch['net']}")
        lines.append(f"cone cells base {len(change.base_cells)}, patched {len(change.patched_cells)}; "
                     f"cut inputs {len(change.inputs)}")
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        lines.append(f"gates {len(patch['gates'])}: {counts}")
        used = sorted({net for gate in patch["gates"] for net in gate["inputs"].values() if net in patch["inputs"]})
        lines.append(f"inputs {len(used)}")
        for net in used:
            driver = patch["inputs"][net]
            where = driver.get("port") or "/".join(driver.get("register_pin") or (driver["instance"], driver["pin"]))
            label = "old D of" if "register_pin" in driver else "driver"
            lines.append(f"  {net} {label} {where}")
        lines.append("gate kind master inputs output")
        for gate in patch["gates"]:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate["inputs"].items()))
            output = "=".join(gate["output"])
            lines.append(f"  {gate['name']} {gate['kind']} {gate['master']} {pins} {output}")
    return lines


if __name__ == "__main__":
    main()
