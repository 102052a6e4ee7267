import argparse
import ast
import re
import sys

ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
PIN_TABLES = ["WEST_SOUTH", "WEST_MIDDLE", "WEST_NORTH", "NORTH", "EAST", "SOUTH_CONTROL", "EDGE_LAYERS"]


def floorplan_rule(pins_py):
    # the tables are read as literals, because pins.py itself needs the odb module
    tables = {}
    for node in ast.parse(open(pins_py).read()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in PIN_TABLES:
                tables[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in PIN_TABLES if name not in tables]
    if missing:
        raise SystemExit(f"check_abstract: FAIL, no {' '.join(missing)} in {pins_py}")
    return tables


def design_ports(netlist):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
    for line in open(netlist):
        match = pattern.match(line)
        if not match:
            continue
        direction, high, low, base = match.groups()
        if high is None:
            ports[base] = [(-1, base, direction)]
        else:
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            ports[base] = [(bit, f"{base}[{bit}]", direction) for bit in bits]
    if not ports:
        raise SystemExit(f"check_abstract: FAIL, no ports in {netlist}")
    return ports


def expected_sides(tables, ports):
    # pins.py spreads each group on its edge in this order and alternates the edge's layers along it
    groups = [("west", "south", tables["WEST_SOUTH"]), ("west", "middle", tables["WEST_MIDDLE"]),
              ("west", "north", tables["WEST_NORTH"]), ("east", "", tables["EAST"]), ("north", "", tables["NORTH"])]
    remaining = dict(ports)
    sides = {}
    for edge, part, bases in groups:
        ordered = [bit for base in bases for bit in remaining.pop(base, [])]
        for index, (_, name, _) in enumerate(ordered):
            layers = tables["EDGE_LAYERS"][edge]
            sides[name] = (edge, part, layers[index % len(layers)])
    south = [bit for base in tables["SOUTH_CONTROL"] for bit in remaining.pop(base, [])]
    scan_in = remaining.pop("scan_in", [])
    scan_out = remaining.pop("scan_out", [])
    south += [bit for pair in zip(scan_in, scan_out) for bit in pair]
    for _, name, _ in south:
        sides[name] = ("south", "", tables["EDGE_LAYERS"]["south"][0])
    return sides, sorted(name for bits in remaining.values() for _, name, _ in bits)


def die_size(def_file):
    units = None
    for line in open(def_file):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and units:
            x0, y0, x1, y1 = map(int, match.groups())
            return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"check_abstract: FAIL, no UNITS and DIEAREA in {def_file}")


def read_lef(lef):
    macro = {"size": None, "pins": {}, "obs": [], "layers": set(), "unparsed": []}
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(open(lef), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            if key == "MACRO":
                macro["name"] = words[1]
                state = "macro"
                continue
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
                continue
            if key == "OBS":
                state = "obs"
                continue
            if key == "END" and len(words) > 1 and words[1] == macro.get("name"):
                state = "done"
                continue
        elif state in ("pin", "port", "obs"):
            if key == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
                continue
            if key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                (pin["shapes"] if state == "port" else macro["obs"]).append((layer, box))
                continue
            if state == "pin" and key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
                continue
            if state == "pin" and key in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA"):
                continue
            if state == "pin" and key == "PORT":
                state = "port"
                continue
            if key == "END":
                state = {"port": "pin", "pin": "macro", "obs": "macro"}[state]
                continue
        elif state == "done" and line == "END LIBRARY":
            continue
        macro["unparsed"].append(f"line {number}: {line}")
    if macro["size"] is None:
        macro["unparsed"].append("no SIZE")
    return macro


def on_edge(box, edge, width, height, tolerance=0.0005):
    x0, y0, x1, y1 = box
    return {"west": abs(x0) < tolerance, "east": abs(x1 - width) < tolerance,
            "south": abs(y0) < tolerance, "north": abs(y1 - height) < tolerance}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", default="scripts/pins.py")
    parser.add_argument("--report")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    width, height = die_size(args.def_file)
    ports = design_ports(args.netlist)
    sides, unplaced = expected_sides(floorplan_rule(args.pins), ports)
    errors = [f"unparsed {text}" for text in macro["unparsed"]]
    errors += [f"{name} has no edge in the floorplan's pin tables" for name in unplaced]

    size = macro["size"] or (0.0, 0.0)
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        errors.append(f"SIZE {size[0]} BY {size[1]} against the die {width} by {height} um")
    for layer in sorted(macro["layers"] & ABOVE_M7):
        errors.append(f"shapes on {layer}, above the seven-metal stack")

    middle = height / 2
    directions = {name: direction for bits in ports.values() for _, name, direction in bits}
    for name, (edge, part, layer) in sorted(sides.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            errors.append(f"{name} is not a PIN")
            continue
        if (pin["direction"] or "").lower() != directions[name]:
            errors.append(f"{name} is {pin['direction']}, the netlist has {directions[name]}")
        placed = [box for shape_layer, box in pin["shapes"] if shape_layer == layer and on_edge(box, edge, width, height)]
        if not placed:
            found = ", ".join(f"{shape_layer} {box}" for shape_layer, box in pin["shapes"]) or "no shape"
            errors.append(f"{name} has no {layer} shape on the {edge} edge ({found})")
            continue
        centre = (placed[0][1] + placed[0][3]) / 2
        if (part == "south" and centre >= middle) or (part == "north" and centre <= middle):
            errors.append(f"{name} at y = {centre:.3f} um is not in the {part} half of the west edge")
    for name in sorted(set(macro["pins"]) - set(sides) - {"VDD", "VSS"}):
        errors.append(f"PIN {name} is not a port of the design")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            errors.append(f"no {name} PIN with USE {use} and a shape")

    signal = sum(1 for name in macro["pins"] if name in sides)
    edges = {}
    for edge, _, layer in sides.values():
        edges[(edge, layer)] = edges.get((edge, layer), 0) + 1
    lines = [f"abstract {args.lef}: macro {macro.get('name')}, SIZE {size[0]} BY {size[1]} um, die {width} by {height} um",
             f"pins: {len(macro['pins'])} in the abstract, {len(sides)} ports in the netlist, {signal} matched",
             "expected from the pin tables: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())),
             f"layers: {' '.join(sorted(macro['layers']))}"]
    lines += [f"FAIL: {error}" for error in errors]
    lines.append(f"check_abstract: {'FAIL' if errors else 'pass'} on {args.lef}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
