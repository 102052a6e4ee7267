import os
import sys

from openroad import Design, Tech


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pitch = int(round(float(os.environ["FEED_PITCH_UM"]) * dbu))
    origin = int(round(float(os.environ["FEED_ORIGIN_UM"]) * dbu))

    # one point on each M7 strap at every feed row of the 40 um grid
    points = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M7":
                    continue
                x = (box.xMin() + box.xMax()) // 2
                y = origin
                while y <= box.yMax():
                    if y >= box.yMin():
                        points.append((x, y, net.getName()))
                    y += pitch
    if not points:
        sys.exit("feed_points: no M7 straps found")
    with open(target, "w") as out:
        for x, y, net in sorted(points, key=lambda point: (point[2], point[0], point[1])):
            out.write(f"M7 {x / dbu:.3f} {y / dbu:.3f} {net}\n")
    print(f"feed_points: {len(points)} points written to {target}")


main()
