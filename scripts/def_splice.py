import argparse
import re
import sys
from collections import Counter

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "STYLES", "SCANCHAINS", "FILLS", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "PROPERTYDEFINITIONS"}
WIRING = re.compile(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
PATH_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s")
# words of a routing statement that are neither a layer, a point nor a via
ROUTING_WORDS = {"+", "SHAPE", "STYLE", "MASK", "TAPER", "RECT", "VIRTUAL", "POLYGON", "VIA", "DO", "BY", "STEP",
                 "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
                 "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]
CUT_LAYERS = {f"V{level}": (f"M{level}", f"M{level + 1}") for level in range(1, 9)}


class Def:
    # a DEF as its lines outside sections and, for each section, its statements in order, keyed by name

    def __init__(self, path):
        self.path = path
        self.head = []
        self.layout = []
        self.sections = {}
        with open(path) as handle:
            lines = handle.readlines()
        section = None
        statement = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and (len(words) == 1 or words[-1] == ";"):
                    section = words[0]
                    if section in self.sections:
                        raise SystemExit(f"def_splice: {path}:{number}: second {section} section")
                    self.sections[section] = {"title": line, "statements": []}
                    self.layout.append(section)
                elif words[:1] == ["END"] and words[1:2] != ["DESIGN"]:
                    raise SystemExit(f"def_splice: {path}:{number}: END {words[1:2]} outside a section")
                else:
                    self.head.append(line)
                    self.layout.append(None)
                continue
            if statement is None and words == ["END", section]:
                self.sections[section]["end"] = line
                section = None
                continue
            if statement is None:
                statement = []
            statement.append(line)
            if line.rstrip().endswith(";"):
                self.sections[section]["statements"].append("".join(statement))
                statement = None
        if section is not None or statement is not None:
            raise SystemExit(f"def_splice: {path}: section {section} does not end")

    def statements(self, section):
        return self.sections.get(section, {"statements": []})["statements"]

    def keyed(self, section):
        # statements by name; unnamed lines (property definitions) by their text
        table = {}
        for text in self.statements(section):
            words = text.split()
            key = words[1] if words[0] == "-" else text
            if key in table:
                if section == "BLOCKAGES":
                    key = f"{key} {len(table)}"
                else:
                    raise SystemExit(f"def_splice: {self.path}: {key} twice in {section}")
            table[key] = text
        return table

    def write(self, path):
        head = iter(self.head)
        with open(path, "w") as handle:
            for section in self.layout:
                if section is None:
                    handle.write(next(head))
                    continue
                block = self.sections[section]
                title = block["title"]
                if re.match(rf"^{section}\s+\d+\s*;", title):
                    title = f"{section} {len(block['statements'])} ;\n"
                handle.write(title)
                handle.writelines(block["statements"])
                handle.write(block["end"])


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line.split()[-1])
    if not names:
        raise SystemExit(f"def_splice: no net in {path}")
    return names


def split_net(text):
    # a net statement as its header (connections and attributes) and its wiring; the wiring keeps the spaces
    # before the closing semicolon, whose number write_def varies
    body = text.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"def_splice: statement without a semicolon: {text[:80]}")
    body = body[:-1]
    match = WIRING.search(body)
    if match is None:
        return body.rstrip(), ""
    return body[:match.start()], body[match.start():]


def connections(header):
    return Counter(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    vias[name].add(words[1].rstrip(";"))
                elif name and words == ["END", name]:
                    name = None
    return vias


def def_vias(design):
    vias = {}
    for text in design.statements("VIAS"):
        words = text.split()
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.add(words[index + 1])
        vias[words[1]] = layers
    return vias


def elements(wiring, vias, where):
    # each path of a wiring: its layer, the layers it reaches through its vias, whether it draws metal on its own
    # layer (a segment or a patch) and its text
    paths = []
    starts = [match.start() for match in PATH_START.finditer(wiring)]
    for index, start in enumerate(starts):
        text = " ".join(wiring[start:starts[index + 1] if index + 1 < len(starts) else len(wiring)].split())
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        words = words[2:] if words[0] == "+" else words[1:]
        layer = words[0]
        layers = {layer}
        points = 0
        metal = False
        skip = False
        for word in words[1:]:
            if skip:
                skip = False
            elif word in ("TAPERRULE", "SHIELD"):
                skip = True
            elif word in vias:
                layers.update(vias[word])
            elif word == "(":
                points += 1
            elif word in ("RECT", "POLYGON"):
                metal = True
            elif word in ROUTING_WORDS or word in ")*" or re.fullmatch(r"-?\d+", word):
                continue
            else:
                raise SystemExit(f"def_splice: {where}: unparsed word {word} in '{text}'")
        if "RECT" in words:
            points -= 1
        metal = metal or points > 1 or layers == {layer}
        paths.append({"layer": layer, "layers": frozenset(layers), "metal": metal, "text": text})
    return paths


def allowed_layers(top):
    metals = ROUTING_LAYERS[:ROUTING_LAYERS.index(top) + 1]
    return set(metals) | {cut for cut, (low, high) in CUT_LAYERS.items() if high in metals}


def check_routing(name, wiring, vias, wire_layers, via_layers):
    # metal only on the routing layers, and vias only between the layers up to the top one
    return [path["text"] for path in elements(wiring, vias, name)
            if (path["metal"] and path["layer"] not in wire_layers) or not path["layers"] <= via_layers]


def layer_list(paths):
    def ordered(layers):
        return " ".join(sorted(layers, key=lambda layer: int(layer[1:]))) or "none"

    metals = {path["layer"] for path in paths if path["metal"]}
    cuts = set()
    for path in paths:
        cuts |= {layer for layer in path["layers"] if layer in CUT_LAYERS}
    return f"wires on {ordered(metals)}, vias through {ordered(cuts)}"


def lef_macros(paths, scale):
    # macros of the cell LEFs: text, size and pin rectangles by layer, in DEF units
    def units(words):
        return tuple(round(float(word) * scale) for word in words)

    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n.*?^END \1\n", text, re.S | re.M):
            body = match.group(0)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
                layers = {}
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        layers.setdefault(layer, []).append(units(words[1:5]))
                pins[pin.group(1)] = layers
            macros[match.group(1)] = {"text": body, "size": units(size.groups()) if size else None, "pins": pins}
    return macros


def lef_via_rects(paths, scale):
    rects = {}
    for path in paths:
        name = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    name = words[1]
                    rects[name] = {}
                elif name and words[:1] == ["LAYER"]:
                    layer = words[1].rstrip(";")
                elif name and words[:1] == ["RECT"]:
                    rects[name].setdefault(layer, []).append(tuple(round(float(word) * scale) for word in words[1:5]))
                elif name and words == ["END", name]:
                    name = None
    return rects


def placements(design):
    cells = {}
    for text in design.statements("COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return cells


def via_points(wiring, vias, wanted, where):
    # the wanted vias of a wiring, each with the point that it sits on
    points = []
    for path in elements(wiring, vias, where):
        words = path["text"].replace("(", " ( ").replace(")", " ) ").split()
        last = None
        index = 0
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                index = end + 1
                continue
            if words[index] in wanted and last is not None:
                points.append((words[index], last))
            index += 1
    return points


def pins(args):
    # run-time masters for the cells on the changed nets, whose pins the router can reach only where a VIA12 leaves
    # M1 as it is: on the via of the reference, or for a pin without one, with the via's M1 pad inside the pin.
    # a pin keeps only that pad, and the rest of its shapes become obstructions; a pin with M2 and no via in the
    # reference keeps its M2 and loses its M1 to an obstruction, so that the router lands on the M2
    eco = Def(args.eco)
    reference = Def(args.reference)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(eco.head)).group(1))
    macros = lef_macros(args.lef, scale)
    via_rects = lef_via_rects(args.lef, scale)
    vias = lef_vias(args.lef)
    vias.update(def_vias(reference))
    cut_vias = {name: via_rects[name] for name, layers in vias.items()
                if {"V1", "M1"} <= layers and name in via_rects}
    cells = placements(eco)
    names = read_names(args.nets)
    eco_nets = eco.keyed("NETS")
    reference_nets = reference.keyed("NETS")

    owner = {}
    for name, text in reference_nets.items():
        for connection in connections(split_net(text)[0]):
            owner[connection] = name
    reference_vias = {}

    def pad_inside(rect, boxes):
        return all(any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)
                   for x in range(rect[0], rect[2]) for y in range(rect[1], rect[3]))

    restricted = {}
    lines = []
    errors = []
    counts = Counter()
    for name in names:
        if name not in eco_nets:
            errors.append(f"{name} is not in the NETS of {args.eco}")
            continue
        for instance, pin in sorted(connections(split_net(eco_nets[name])[0])):
            if instance == "PIN":
                continue
            if instance not in cells:
                errors.append(f"{instance} is not placed in {args.eco}")
                continue
            master, x, y, orient = cells[instance]
            if master not in macros or pin not in macros[master]["pins"]:
                errors.append(f"{master} {pin} is not in the LEFs")
                continue
            width, height = macros[master]["size"]

            def place(rect):
                u0, v0, u1, v1 = rect
                if orient == "N":
                    return (x + u0, y + v0, x + u1, y + v1)
                if orient == "S":
                    return (x + width - u1, y + height - v1, x + width - u0, y + height - v0)
                if orient == "FN":
                    return (x + width - u1, y + v0, x + width - u0, y + v1)
                if orient == "FS":
                    return (x + u0, y + height - v1, x + u1, y + height - v0)
                raise SystemExit(f"def_splice: {instance} has orientation {orient}")

            def place_inverse(rect):
                x0, y0, x1, y1 = rect
                if orient in ("N", "FS"):
                    u0, u1 = x0 - x, x1 - x
                else:
                    u0, u1 = x + width - x1, x + width - x0
                if orient in ("N", "FN"):
                    v0, v1 = y0 - y, y1 - y
                else:
                    v0, v1 = y + height - y1, y + height - y0
                return (u0, v0, u1, v1)

            layers = macros[master]["pins"][pin]
            if "M1" not in layers:
                counts["no M1"] += 1
                continue
            boxes = [place(rect) for rect in layers["M1"]]
            old = owner.get((instance, pin))
            if old is not None and old not in reference_vias:
                reference_vias[old] = via_points(split_net(reference_nets[old])[1], vias, cut_vias, old)
            found = [(via, point) for via, point in reference_vias.get(old, [])
                     if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)]
            if "M2" in layers and not found:
                restricted.setdefault(instance, {})[pin] = None
                counts["M2 pin"] += 1
                lines.append(f"{name} {instance} {pin}: M2 pin, its M1 an obstruction")
                continue
            if len(found) > 1:
                errors.append(f"{instance} {pin} has {len(found)} VIA12 in {args.reference}")
                continue
            if found:
                via, (px, py) = found[0]
                pad = [(px + r[0], py + r[1], px + r[2], py + r[3]) for r in cut_vias[via]["M1"]]
                rect = (min(r[0] for r in pad), min(r[1] for r in pad), max(r[2] for r in pad), max(r[3] for r in pad))
                kind = "via of the reference" + ("" if pad_inside(rect, boxes) else ", pad past the pin")
                counts["reference via"] += 1
            else:
                # the pin's tallest upright rectangle, shortened by the pad's overhang at both ends
                pad = cut_vias["VIA12"]["M1"][0] if "VIA12" in cut_vias else next(iter(cut_vias.values()))["M1"][0]
                stripe = max(boxes, key=lambda box: (box[3] - box[1], box[0]))
                rect = (stripe[0], stripe[1] - pad[1], stripe[2], stripe[3] - pad[3])
                if rect[3] <= rect[1] or stripe[2] - stripe[0] < pad[2] - pad[0]:
                    errors.append(f"{instance} {pin} has no room for a VIA12 pad inside its M1")
                    continue
                kind = "new via, pad inside the pin"
                counts["new via"] += 1
            restricted.setdefault(instance, {})[pin] = place_inverse(rect)
            lines.append(f"{name} {instance} {pin}: {kind} at ({rect[0]} {rect[1]}) ({rect[2]} {rect[3]})")

    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        raise SystemExit(f"def_splice: {len(errors)} errors, {args.out_lef} not written")

    def microns(values):
        return " ".join(f"{value / scale:.4f}".rstrip("0").rstrip(".") for value in values)

    with open(args.out_lef, "w") as lef, open(args.out_swaps, "w") as swaps:
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        for index, (instance, pins_of) in enumerate(sorted(restricted.items())):
            master = cells[instance][0]
            new = f"{master}_eco2pin{index}"
            text = macros[master]["text"]
            text = text.replace(f"MACRO {master}\n", f"MACRO {new}\n", 1).replace(f"END {master}\n", f"END {new}\n")
            for pin, rect in sorted(pins_of.items()):
                pattern = re.compile(rf"(  PIN {re.escape(pin)}\n.*?    PORT\n)(.*?)(    END\n  END {re.escape(pin)}\n)",
                                     re.S)
                match = pattern.search(text)
                if match is None:
                    raise SystemExit(f"def_splice: {master} {pin}: no PORT to rewrite")
                port, obstruction, layer = [], [], None
                for line in match.group(2).splitlines(keepends=True):
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    if (layer == "M1") == (rect is None):
                        obstruction.append(line)
                    else:
                        port.append(line)
                if rect is not None:
                    port = [f"      LAYER M1 ;\n        RECT {microns(rect)} ;\n"]
                text = text[:match.start()] + match.group(1) + "".join(port) + match.group(3) + text[match.end():]
                if obstruction:
                    block = "".join(obstruction)
                    if "\n  OBS\n" in text:
                        text = text.replace("\n  OBS\n", "\n  OBS\n" + block, 1)
                    else:
                        text = text.replace(f"END {new}\n", f"  OBS\n{block}  END\nEND {new}\n")
            lef.write(text + "\n")
            swaps.write(f"{instance} {new}\n")
        lef.write("END LIBRARY\n")
    lines.append(f"{sum(counts.values())} pins of {len(names)} nets: " +
                 ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    lines.append(f"{len(restricted)} cells on run-time masters in {args.out_lef}")
    report(lines, args.report)


def strip(args):
    design = Def(args.def_file)
    names = set(read_names(args.nets))
    statements = design.sections["NETS"]["statements"]
    found = set()
    for index, text in enumerate(statements):
        name = text.split()[1]
        if name in names:
            header, wiring = split_net(text)
            if not wiring:
                raise SystemExit(f"def_splice: {name} has no wiring to strip")
            statements[index] = header.rstrip() + " ;\n"
            found.add(name)
    missing = names - found
    if missing:
        raise SystemExit(f"def_splice: nets not in {args.def_file}: {' '.join(sorted(missing))}")
    design.write(args.out)
    print(f"def_splice: wiring of {len(found)} nets removed, {args.out} written")


def splice(args):
    eco = Def(args.eco)
    routed = Def(args.routed)
    names = read_names(args.nets)
    vias = lef_vias(args.lef)
    eco_vias = def_vias(eco)
    routed_vias = def_vias(routed)
    vias.update(eco_vias)
    vias.update(routed_vias)
    wire_layers = set(args.layers)
    via_layers = allowed_layers(max(args.layers, key=ROUTING_LAYERS.index))

    routed_nets = routed.keyed("NETS")
    statements = eco.sections["NETS"]["statements"]
    index_of = {text.split()[1]: index for index, text in enumerate(statements)}
    lines = []
    errors = []
    used_vias = set()
    for name in names:
        if name not in index_of:
            errors.append(f"{name} is not in the NETS of {args.eco}")
            continue
        if name not in routed_nets:
            errors.append(f"{name} is not in the NETS of {args.routed}")
            continue
        header, wiring = split_net(statements[index_of[name]])
        if wiring:
            errors.append(f"{name} already has wiring in {args.eco}")
            continue
        routed_header, routed_wiring = split_net(routed_nets[name])
        if connections(header) != connections(routed_header):
            errors.append(f"{name} has other connections in {args.routed}")
            continue
        if not routed_wiring:
            if sum(connections(header).values()) > 1:
                errors.append(f"{name} is not routed in {args.routed}")
            lines.append(f"{name}: one pin, no wiring")
            continue
        problems = check_routing(name, routed_wiring, vias, wire_layers, via_layers)
        if problems:
            errors.append(f"{name} has wiring off {'-'.join([args.layers[0], args.layers[-1]])}: {problems[0]}")
            continue
        paths = elements(routed_wiring, vias, name)
        for path in paths:
            used_vias.update(word for word in path["text"].split() if word in routed_vias)
        statements[index_of[name]] = header + routed_wiring + ";\n"
        lines.append(f"{name}: {len(paths)} paths, {layer_list(paths)}")

    # vias that the router made go into the ECO's VIAS, and none may clash with one of the same name
    for via in sorted(used_vias):
        text = routed.keyed("VIAS")[via]
        if via in eco_vias:
            if eco.keyed("VIAS")[via] != text:
                errors.append(f"via {via} differs between {args.eco} and {args.routed}")
        elif "VIAS" not in eco.sections:
            errors.append(f"via {via} is new and {args.eco} has no VIAS section")
        else:
            eco.sections["VIAS"]["statements"].append(text)
            lines.append(f"via {via} added")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        raise SystemExit(f"def_splice: {len(errors)} errors, {args.out} not written")
    eco.write(args.out)
    lines.append(f"{len(names)} nets spliced into {args.out}")
    report(lines, args.report)


def compare(args):
    reference = Def(args.reference)
    candidate = Def(args.candidate)
    changed = set(read_names(args.nets)) if args.nets else set()
    vias = lef_vias(args.lef)
    vias.update(def_vias(reference))
    vias.update(def_vias(candidate))
    lines = []
    failed = False

    def verdict(ok, text):
        nonlocal failed
        lines.append(("pass: " if ok else "FAIL: ") + text)
        failed |= not ok

    verdict(reference.head == candidate.head, "header, rows, tracks and grid identical")
    for section in sorted(set(reference.sections) | set(candidate.sections)):
        old = reference.keyed(section)
        new = candidate.keyed(section)
        movable = changed if section == "NETS" else set()
        added = [key for key in new if key not in old]
        removed = [key for key in old if key not in new]
        differ = [key for key in old if key in new and old[key] != new[key]]
        if section == "VIAS":
            verdict(not removed and not differ, f"VIAS: {len(old)} vias kept unchanged, {len(added)} added")
            continue
        outside = [key for key in added + removed + differ if key not in movable]
        same = len(old) - len(removed) - len(differ)
        text = f"{section}: {same} of {len(old)} identical"
        if movable:
            moved = len([key for key in differ + added if key in movable])
            text += f", {moved} of the {len(movable)} changed nets differ"
        if outside:
            counts = [len([key for key in keys if key not in movable]) for keys in (added, removed, differ)]
            text += f"; outside the changed nets {counts[0]} added, {counts[1]} removed, {counts[2]} differ: " + \
                " ".join(sorted(outside)[:10])
        verdict(not outside, text)

    # sign-off's figures of an ECO, from the components and the nets
    def placement(text):
        words = text.replace("(", " ").replace(")", " ").split()
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        return words[2], tuple(words[status:status + 4]) if status is not None else ()

    old_cells = {key: placement(text) for key, text in reference.keyed("COMPONENTS").items()}
    new_cells = {key: placement(text) for key, text in candidate.keyed("COMPONENTS").items()}
    common = set(old_cells) & set(new_cells)
    old_nets = reference.keyed("NETS")
    new_nets = candidate.keyed("NETS")
    rerouted = [key for key in new_nets
                if key not in old_nets or split_net(old_nets[key])[1] != split_net(new_nets[key])[1]]
    lines.append(f"figures: cells_added {len(set(new_cells) - set(old_cells))}, "
                 f"cells_removed {len(set(old_cells) - set(new_cells))}, "
                 f"cells_resized {len([key for key in common if old_cells[key][0] != new_cells[key][0]])}, "
                 f"cells_moved {len([key for key in common if old_cells[key][1] != new_cells[key][1]])}, "
                 f"nets_rerouted {len(rerouted)}")

    # supply wiring
    old_special = reference.keyed("SPECIALNETS")
    new_special = candidate.keyed("SPECIALNETS")
    for name in args.power:
        if name not in old_special or name not in new_special:
            verdict(False, f"power net {name} missing from SPECIALNETS")
            continue
        old_paths = [path["text"] for path in elements(split_net(old_special[name])[1], vias, name)]
        new_paths = [path["text"] for path in elements(split_net(new_special[name])[1], vias, name)]
        verdict(old_special[name] == new_special[name],
                f"power net {name}: {len(new_paths)} wiring paths, identical to the reference"
                if old_special[name] == new_special[name] else
                f"power net {name}: {len(Counter(old_paths) - Counter(new_paths))} paths removed, "
                f"{len(Counter(new_paths) - Counter(old_paths))} added")

    # shapes on the held layers, over every net
    def held(design):
        shapes = Counter()
        for section in ("SPECIALNETS", "NETS"):
            for name, text in design.keyed(section).items():
                for path in elements(split_net(text)[1], vias, name):
                    if path["layers"] & set(args.held_layers):
                        shapes[(name, path["text"])] += 1
        return shapes

    old_held = held(reference)
    new_held = held(candidate)
    verdict(old_held == new_held, f"{' '.join(args.held_layers)}: {sum(new_held.values())} paths with shapes on "
            f"them, {sum((new_held - old_held).values())} added and {sum((old_held - new_held).values())} removed")

    # changed nets: their connections and their layers
    if changed:
        wire_layers = set(args.layers)
        via_layers = allowed_layers(max(args.layers, key=ROUTING_LAYERS.index))
        for name in sorted(changed):
            if name not in new_nets:
                verdict(False, f"changed net {name} is not in {args.candidate}")
                continue
            header, wiring = split_net(new_nets[name])
            pins = sum(connections(header).values())
            rewired = name not in old_nets or connections(split_net(old_nets[name])[0]) != connections(header)
            problems = check_routing(name, wiring, vias, wire_layers, via_layers)
            ok = not problems and (wiring or pins < 2)
            verdict(ok, f"changed net {name}: {pins} pins{', rewired' if rewired else ''}, "
                    + (layer_list(elements(wiring, vias, name)) if wiring else "no wiring")
                    + (f"; off {args.layers[0]}-{args.layers[-1]}: {problems[0]}" if problems else ""))
    report(lines, args.report)
    sys.exit(1 if failed else 0)


def report(lines, path):
    print("\n".join(lines))
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("strip", help="remove the wiring of the listed nets")
    command.add_argument("def_file")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("pins", help="write masters whose pins take a VIA12 only where M1 stays as it is")
    command.add_argument("eco")
    command.add_argument("--reference", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    command.add_argument("--out-lef", required=True)
    command.add_argument("--out-swaps", required=True)
    command.add_argument("--report")

    command = commands.add_parser("splice", help="put the routed wiring of the listed nets into the ECO's DEF")
    command.add_argument("eco")
    command.add_argument("routed")
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5"])
    command.add_argument("--out", required=True)
    command.add_argument("--report")

    command = commands.add_parser("compare", help="compare two DEFs net by net")
    command.add_argument("reference")
    command.add_argument("candidate")
    command.add_argument("--nets", help="changed nets, which alone may differ")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5"])
    command.add_argument("--held-layers", nargs="+", default=["M6", "V6", "M7"])
    command.add_argument("--power", nargs="+", default=["VDD", "VSS"])
    command.add_argument("--report")

    args = parser.parse_args()
    {"strip": strip, "pins": pins, "splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
