import argparse
import math
import os
import sys

import odb
from openroad import Design, Tech

# the spare types and their constant inputs: AND-first gates and the XOR take 1, the others 0, so that the two tie
# cells of a group carry about the same number of pins
GROUP = [
    ("sdfh", "SDFHx1_ASAP7_75t_L", 2),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
]
TIED_HIGH = {"xor2", "aoi22", "nand2", "inv"}
PREFIX = "spare_"


def fail(message):
    sys.exit(f"spares: {message}")


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command}: {design.evalTclString('set message')}")


def setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f"{name} is not set")
    return value


def keepouts(block):
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getHalo()
        grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
        boxes.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def inside(point, boxes, margin=0):
    x, y = point
    return any(x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin for x0, y0, x1, y1 in boxes)


def cell_area_points(block, boxes, step):
    core = block.getCoreArea()
    points = []
    y = core.yMin() + step // 2
    while y < core.yMax():
        x = core.xMin() + step // 2
        while x < core.xMax():
            if not inside((x, y), boxes):
                points.append((x, y))
            x += step
        y += step
    return points


def plan(block, boxes, pitch, reach, step):
    # rows of groups a pitch apart; each row's free spans get groups a pitch wide at most, centred in their share,
    # then a group goes to the farthest point of the cell area until every point is in reach
    core = block.getCoreArea()
    x_pitch, y_pitch = pitch
    targets = []
    y = core.yMin() + y_pitch // 2
    while y < core.yMax():
        spans = []
        start = None
        x = core.xMin()
        while x < core.xMax():
            free = not inside((x, y), boxes, margin=step)
            if free and start is None:
                start = x
            if not free and start is not None:
                spans.append((start, x))
                start = None
            x += step
        if start is not None:
            spans.append((start, core.xMax()))
        for low, high in spans:
            count = max(1, math.ceil((high - low) / x_pitch))
            for index in range(count):
                targets.append((low + (2 * index + 1) * (high - low) // (2 * count), y))
        y += y_pitch
    lattice = len(targets)
    points = cell_area_points(block, boxes, step)
    while True:
        farthest, worst = None, -1.0
        for point in points:
            near = min(math.dist(point, target) for target in targets)
            if near > worst:
                farthest, worst = point, near
        if worst <= reach:
            return targets, lattice, worst
        targets.append(farthest)


class Rows:
    # free intervals of each row, with the keep-outs and every placed cell taken out

    def __init__(self, block, boxes, padding):
        self.padding = padding
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            self.rows.append({"y": box.yMin(), "height": box.dy(), "x0": box.xMin(), "x1": box.xMax(),
                              "site": site.getWidth(), "orient": row.getOrient(), "used": []})
        self.rows.sort(key=lambda row: (row["y"], row["x0"]))
        self.height = self.rows[0]["height"]
        self.bottom = self.rows[0]["y"]
        self.by_level = {}
        for row in self.rows:
            self.by_level.setdefault((row["y"] - self.bottom) // self.height, []).append(row)
        for x0, y0, x1, y1 in boxes:
            self.take(x0, y0, x1, y1)
        for inst in block.getInsts():
            if inst.isPlaced() and not inst.getMaster().isBlock():
                box = inst.getBBox()
                self.take(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def take(self, x0, y0, x1, y1):
        first = max(0, (y0 - self.bottom) // self.height)
        last = (y1 - 1 - self.bottom) // self.height
        for level in range(first, last + 1):
            for row in self.by_level.get(level, []):
                if row["y"] < y1 and y0 < row["y"] + row["height"] and row["x0"] < x1 and x0 < row["x1"]:
                    row["used"].append((x0, x1))

    def place(self, width, target):
        tx, ty = target
        best = None
        for row in sorted(self.rows, key=lambda row: abs(row["y"] + row["height"] // 2 - ty))[:16]:
            dy = abs(row["y"] + row["height"] // 2 - ty)
            if best is not None and dy >= best[0]:
                break
            used = sorted(row["used"])
            start = row["x0"]
            gaps = []
            for x0, x1 in used:
                if x0 > start:
                    gaps.append((start, x0))
                start = max(start, x1)
            if start < row["x1"]:
                gaps.append((start, row["x1"]))
            site = row["site"]
            pad = self.padding * site
            for g0, g1 in gaps:
                low, high = g0 + pad, g1 - pad - width
                if high < low:
                    continue
                x = min(max(tx - width // 2, low), high)
                x = row["x0"] + math.ceil((x - row["x0"]) / site) * site
                if x > high:
                    x -= site
                if x < low:
                    continue
                cost = dy + abs(x + width // 2 - tx)
                if best is None or cost < best[0]:
                    best = (cost, row, x)
        if best is None:
            fail(f"no free site near ({tx}, {ty})")
        _, row, x = best
        row["used"].append((x, x + width))
        return x, row["y"], row["orient"]


def register_centre(block, prefix):
    points = [inst.getLocation() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and inst.getName().replace("\\", "").startswith(prefix)]
    if not points:
        fail(f"no register of {prefix}")
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.source)
    block = design.getBlock()
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    if any(inst.getName().startswith(PREFIX) for inst in block.getInsts()):
        fail("the database already holds spare cells")

    # group sites
    boxes = keepouts(block)
    pitch = [int(float(value) * dbu) for value in setting("SPARE_PITCH_UM").split()]
    # a group's cells land up to half a micron or so from its site, so sites are planned that far inside the reach
    reach = (float(setting("SPARE_REACH_UM")) - float(setting("SPARE_SITE_MARGIN_UM"))) * dbu
    step = dbu
    targets, lattice, worst = plan(block, boxes, pitch, reach, step)
    groups = [(f"g{index:02d}", point) for index, point in
              enumerate(sorted(targets, key=lambda point: (point[1], point[0])))]
    for entry in setting("SPARE_UNITS").split():
        unit, prefix = entry.split(":")
        groups.append((unit, register_centre(block, prefix + ".")))

    # nets the spares join
    clock = block.findBTerm(setting("SPARE_CLOCK")).getNet()
    scan_enable = block.findBTerm("scan_en").getNet()
    if clock is None or scan_enable is None:
        fail("clk_core or scan_en has no net")
    masters = {kind: db.findMaster(name) for kind, name, _ in GROUP}
    missing = [name for kind, name, _ in GROUP if masters[kind] is None]
    if missing:
        fail(f"no master {' '.join(missing)}")

    rows = Rows(block, boxes, int(setting("SPARE_PADDING_SITES")))
    cells = 0
    area = 0
    lines = []
    for group, point in groups:
        name = PREFIX + group
        high = odb.dbNet_create(block, f"{name}_tie_high")
        low = odb.dbNet_create(block, f"{name}_tie_low")
        placed = []
        for kind, _, count in GROUP:
            master = masters[kind]
            for index in range(count):
                inst = odb.dbInst_create(block, master, f"{name}_{kind}_{index}")
                x, y, orient = rows.place(master.getWidth(), point)
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                placed.append(inst)
                cells += 1
                area += master.getWidth() * master.getHeight()
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    if iterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    if kind == "tiehi" and pin == "H":
                        iterm.connect(high)
                    elif kind == "tielo" and pin == "L":
                        iterm.connect(low)
                    elif kind == "sdfh":
                        if pin == "CLK":
                            iterm.connect(clock)
                        elif pin == "SE":
                            iterm.connect(scan_enable)
                        elif pin == "D":
                            iterm.connect(low)
                    elif iterm.isInputSignal():
                        iterm.connect(high if kind in TIED_HIGH else low)
        for inst in placed:
            if inst.getMaster().getName().startswith("SDFH"):
                # until the chains are stitched, SI reads the flop's own output, as for every other flop
                output = odb.dbNet_create(block, f"{inst.getName()}_QN")
                inst.findITerm("QN").connect(output)
                inst.findITerm("SI").connect(output)
        high.setDoNotTouch(True)
        low.setDoNotTouch(True)
        xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in placed]
        ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in placed]
        lines.append(f"{name} target {point[0] / dbu:.2f} {point[1] / dbu:.2f} centre "
                     f"{sum(xs) / len(xs) / dbu:.2f} {sum(ys) / len(ys) / dbu:.2f} cells {len(placed)}")

    tcl(design, "global_connect")
    tcl(design, "check_placement -verbose")

    # the gates stay as they are until an ECO takes them; the flops are left to the tree builder
    for inst in block.getInsts():
        if inst.getName().startswith(PREFIX) and not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)

    # report
    logic = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
    with open(args.report, "w") as report:
        report.write(f"groups {len(groups)} (lattice {lattice}, reach fill {len(targets) - lattice}, "
                     f"units {len(groups) - len(targets)})\n")
        report.write(f"spare_cells {cells}\n")
        report.write(f"spare_area_um2 {area / dbu / dbu:.2f}\n")
        report.write(f"spare_share_pct {100.0 * cells / logic:.2f} of {logic} placed cells\n")
        report.write(f"reach_um {worst / dbu:.2f} from the sites (at most {reach / dbu:.1f})\n")
        for line in lines:
            report.write(line + "\n")
    design.writeDb(args.target)
    print(open(args.report).read().split("\n", 5)[:5])


if __name__ == "__main__":
    main()
