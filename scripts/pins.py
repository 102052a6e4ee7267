import os
import re

import odb

PIN_LENGTH_UM = 0.24

# interfaces in edge order: west from south to north, north and south from west to east, east from south to north
WEST_SOUTH = ["rsp_valid", "rsp_ready", "rsp_tag", "rsp_opcode", "rsp_status", "rsp_ptr", "rsp_depth", "rsp_hash"]
WEST_MIDDLE = ["rst_core_n", "clk_core"]
WEST_NORTH = ["req_valid", "req_ready", "req_key", "req_opcode", "req_tag"]
NORTH = ["split_valid", "split_ready", "split_prefix", "split_depth", "split_new_ptr", "split_ack_valid",
         "split_ack_ready", "split_ack_status", "pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite",
         "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
EAST = ["axi_awvalid", "axi_awready", "axi_awaddr", "axi_awlen", "axi_awcache", "axi_awprot", "axi_wvalid",
        "axi_wready", "axi_wdata", "axi_wlast", "axi_bvalid", "axi_bready", "axi_bresp"]
SOUTH_CONTROL = ["scan_en", "test_mode"]

EDGE_LAYERS = {"west": ["M4", "M6"], "east": ["M4", "M6"], "north": ["M5"], "south": ["M5"]}


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def split_name(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def interfaces(block):
    terms = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, index = split_name(bterm.getName())
        terms.setdefault(base, []).append((index, bterm))
    return terms


def take(terms, bases):
    ordered = []
    for base in bases:
        ordered.extend(term for _, term in sorted(terms.pop(base, []), key=lambda item: item[0]))
    return ordered


def strap_intervals(block, layer_name):
    # stripe spans across the stripe direction, from the grid settings that pdn.tcl also reads
    core = block.getCoreArea()
    spans = []
    if layer_name == "M7":
        pitch = um(block, float(os.environ["FEED_PITCH_UM"]))
        width = um(block, float(os.environ["M7_STRAP_WIDTH_UM"]))
        center = um(block, float(os.environ["FEED_ORIGIN_UM"]))
        while center - pitch // 2 > core.xMin():
            center -= pitch // 2
        while center < core.xMax():
            spans.append((center - width // 2, center + width // 2))
            center += pitch // 2
        return spans
    prefix = {"M5": "M5_STRAP", "M6": "M6_STRAP"}[layer_name]
    width = um(block, float(os.environ[f"{prefix}_WIDTH_UM"]))
    spacing = um(block, float(os.environ[f"{prefix}_SPACING_UM"]))
    pitch = um(block, float(os.environ[f"{prefix}_PITCH_UM"]))
    offset = um(block, float(os.environ[f"{prefix}_OFFSET_UM"]))
    start, end = (core.xMin(), core.xMax()) if layer_name == "M5" else (core.yMin(), core.yMax())
    # pdngen offsets give the centre of the first VDD stripe, VSS follows at one width and spacing
    center = start + offset
    while center < end:
        spans.append((center - width // 2, center + width // 2))
        spans.append((center + width + spacing - width // 2, center + width + spacing + width // 2))
        center += pitch
    return spans


def tracks(block, layer, along_x):
    grid = block.findTrackGrid(layer)
    return list(grid.getGridX() if along_x else grid.getGridY())


def free_tracks(block, layer, along_x, low, high, blocked, clearance):
    candidates = []
    for position in tracks(block, layer, along_x):
        if position < low or position > high:
            continue
        if any(start - clearance <= position <= end + clearance for start, end in blocked):
            continue
        candidates.append(position)
    return candidates


def spread(block, terms, edge, low, high, blocked_by_layer):
    # slot i sits at its share of the span, then takes the nearest free track of its layer
    tech = block.getDataBase().getTech()
    layers = [tech.findLayer(name) for name in EDGE_LAYERS[edge]]
    along_x = edge in ("north", "south")
    used = {layer.getName(): set() for layer in layers}
    placed = []
    count = len(terms)
    for index, bterm in enumerate(terms):
        layer = layers[index % len(layers)]
        clearance = layer.getPitch()
        candidates = free_tracks(block, layer, along_x, low, high, blocked_by_layer.get(layer.getName(), []), clearance)
        target = low + (high - low) * (2 * index + 1) // (2 * count)
        taken = used[layer.getName()]
        pitch = layer.getPitch()
        choice = None
        for position in sorted(candidates, key=lambda value: abs(value - target)):
            if all(abs(position - other) >= 2 * pitch for other in taken):
                choice = position
                break
        if choice is None:
            raise SystemExit(f"pins: no free {layer.getName()} track for {bterm.getName()} on the {edge} edge")
        taken.add(choice)
        make_pin(block, bterm, layer, edge, choice)
        placed.append(bterm)
    return placed


def make_pin(block, bterm, layer, edge, position):
    die = block.getDieArea()
    half = layer.getWidth() // 2
    length = um(block, PIN_LENGTH_UM)
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    elif edge == "east":
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    else:
        box = (position - half, die.yMax() - length, position + half, die.yMax())
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


def place_pins(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    blocked = {name: strap_intervals(block, name) for name in ("M5", "M6")}
    m7 = strap_intervals(block, "M7")
    blocked["M5"] = blocked["M5"] + m7
    middle = (die.yMin() + die.yMax()) // 2
    gap = um(block, 1.0)

    remaining = interfaces(block)

    # west: responses below the clock and reset, requests above
    spread(block, take(remaining, WEST_SOUTH), "west", core.yMin(), middle - gap, blocked)
    spread(block, take(remaining, WEST_MIDDLE), "west", middle - gap // 2, middle + gap // 2, blocked)
    spread(block, take(remaining, WEST_NORTH), "west", middle + gap, core.yMax(), blocked)

    # east: AXI above the log SRAM
    log_top = max(inst.getBBox().yMax() for inst in block.getInsts()
                  if inst.getMaster().isBlock() and "u_log" in inst.getName())
    spread(block, take(remaining, EAST), "east", log_top + um(block, float(os.environ["MACRO_HALO_UM"])), core.yMax(), blocked)

    spread(block, take(remaining, NORTH), "north", core.xMin(), core.xMax(), blocked)

    # south: scan ports, each chain's input beside its output
    control = take(remaining, SOUTH_CONTROL)
    scan_in = sorted(remaining.pop("scan_in", []), key=lambda item: item[0])
    scan_out = sorted(remaining.pop("scan_out", []), key=lambda item: item[0])
    chains = [term for pair in zip(scan_in, scan_out) for _, term in pair]
    spread(block, control + chains, "south", core.xMin(), core.xMax(), blocked)

    if remaining:
        raise SystemExit(f"pins: no edge for {', '.join(sorted(remaining))}")
    print(f"pins: {sum(1 for _ in block.getBTerms())} pins placed")
