import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

SRAM = "fakeram_256x64"
BANK_PATTERN = re.compile(r"u_dir.*g_bank\\?\[(\d+)\\?\].*u_ram$")


def setting(name):
    return float(os.environ[name])


def find_srams(block):
    banks = {}
    logs = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = BANK_PATTERN.search(inst.getName())
        if match:
            banks[int(match.group(1))] = inst
        elif "u_log" in inst.getName():
            logs.append(inst)
        else:
            sys.exit(f"floorplan: {SRAM} {inst.getName()} is neither a bank nor the log")
    if sorted(banks) != list(range(8)) or len(logs) != 1:
        sys.exit(f"floorplan: expected banks 0..7 and one log SRAM, found banks {sorted(banks)} and {len(logs)} logs")
    return banks, logs[0]


def pin_track_offset(master, layer_name):
    # the first signal pin on the macro's pin layer sets the track phase
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == layer_name:
                    return (box.yMin() + box.yMax()) // 2
    sys.exit(f"floorplan: {master.getName()} has no {layer_name} signal pin")


def snap_up(value, origin, step):
    return origin + -(-(value - origin) // step) * step


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    if box.xMin() != x or box.yMin() != y:
        inst.setLocation(x + (x - box.xMin()), y + (y - box.yMin()))
    inst.setPlacementStatus("FIRM")


def add_halo(inst, halo):
    # an instance halo holds margins, not coordinates
    odb.dbBox_create(inst, halo, halo, halo, halo)


def narrow_channels(block, boxes, limit):
    # gaps between macros, and between a macro and the core edge, that no cell row can use
    core = block.getCoreArea()
    edges = [
        (core.xMin(), core.yMin(), core.xMin(), core.yMax()),
        (core.xMax(), core.yMin(), core.xMax(), core.yMax()),
        (core.xMin(), core.yMin(), core.xMax(), core.yMin()),
        (core.xMin(), core.yMax(), core.xMax(), core.yMax()),
    ]
    shapes = boxes + edges
    gaps = []
    for i, (ax0, ay0, ax1, ay1) in enumerate(boxes):
        for j, (bx0, by0, bx1, by1) in enumerate(shapes):
            if j <= i and j < len(boxes):
                continue
            low, high = max(ay0, by0), min(ay1, by1)
            if high > low:
                gap_x0, gap_x1 = (ax1, bx0) if bx0 >= ax1 else (bx1, ax0)
                if 0 < gap_x1 - gap_x0 < limit:
                    gaps.append((gap_x0, low, gap_x1, high))
            low, high = max(ax0, bx0), min(ax1, bx1)
            if high > low:
                gap_y0, gap_y1 = (ay1, by0) if by0 >= ay1 else (by1, ay0)
                if 0 < gap_y1 - gap_y0 < limit:
                    gaps.append((low, gap_y0, high, gap_y1))
    return gaps


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    banks, log = find_srams(block)
    master = log.getMaster()
    width, height = master.getWidth(), master.getHeight()
    site_width = block.getRows()[0].getSite().getWidth()

    # macro pins sit on M4 tracks
    m4 = block.getDataBase().getTech().findLayer("M4")
    m4_grid = block.findTrackGrid(m4)
    track_origin, track_step = m4_grid.getGridPatternY(0)[0], m4_grid.getGridPatternY(0)[2]
    pin_offset = pin_track_offset(master, "M4")
    base_y = snap_up(core.yMin() + pin_offset, track_origin, track_step) - pin_offset

    west_x = snap_up(core.xMin() + int(setting("WEST_BAND_UM") * dbu), core.xMin(), site_width)
    east_x = snap_up(west_x + width + int(setting("CHANNEL_UM") * dbu), core.xMin(), site_width)
    log_x = core.xMax() - width

    # stacked banks keep a row apart, because a bank's lowest M4 pin lies 48 nm from its edge and abutment puts it against the obstruction below
    row_height = block.getRows()[0].getSite().getHeight()
    bank_pitch = snap_up(height + row_height, 0, track_step)
    if east_x + width > log_x or base_y + 3 * bank_pitch + height > core.yMax():
        sys.exit("floorplan: bank columns do not fit the core")

    # banks 0-3 west (mirrored, pins east), 4-7 east, both stacks flush with the south core edge
    for bank, inst in banks.items():
        column, level = divmod(bank, 4)
        x = west_x if column == 0 else east_x
        place(inst, x, base_y + level * bank_pitch, "MY" if column == 0 else "R0")
    place(log, log_x, base_y, "R0")

    halo = int(setting("MACRO_HALO_UM") * dbu)
    srams = list(banks.values()) + [log]
    for inst in srams:
        add_halo(inst, halo)

    boxes = [(i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax()) for i in srams]
    gaps = narrow_channels(block, boxes, int(setting("MIN_CHANNEL_UM") * dbu))
    for x0, y0, x1, y1 in gaps:
        odb.dbBlockage_create(block, x0, y0, x1, y1)
        print(f"floorplan: blockage over channel {x0 / dbu:.2f} {y0 / dbu:.2f} {x1 / dbu:.2f} {y1 / dbu:.2f}")

    for inst in sorted(srams, key=lambda i: i.getName()):
        box = inst.getBBox()
        print(f"floorplan: {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

    # taps skip the rows under macros and their halos
    halo_um = setting("MACRO_HALO_UM")
    design.evalTclString(
        f"tapcell -distance {os.environ['TAP_DISTANCE_UM']} -tapcell_master TAPCELL_ASAP7_75t_L "
        f"-endcap_master TAPCELL_ASAP7_75t_L -halo_width_x {halo_um} -halo_width_y {halo_um}")

    # no taps inside a blocked channel
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        for inst in list(block.getInsts()):
            if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getMaster().isEndCap():
                box = inst.getBBox()
                if box.xMin() >= area.xMin() and box.xMax() <= area.xMax() and \
                        box.yMin() >= area.yMin() and box.yMax() <= area.yMax():
                    odb.dbInst_destroy(inst)

    pins.place_pins(block)
    design.writeDb(target)


main()
