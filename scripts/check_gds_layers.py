import argparse
import sys

import klayout.db as db

# asap7 stream layers of the cut stack
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + count

    lines = []
    failed = False
    for number, name in ABOVE_M7.items():
        found = sum(count for (layer, _), count in counts.items() if layer == number)
        lines.append(f"{name} ({number}/*): {found} shapes")
        if found:
            failed = True
            lines.append(f"FAIL: {name} is above the seven-metal stack")
    for number, name in VIAS.items():
        found = counts.get((number, 0), 0)
        lines.append(f"{name} ({number}/0): {found} shapes")
        if not found:
            failed = True
            lines.append(f"FAIL: no {name} shapes, so the stream lost its vias")
    lines.append(f"check_gds_layers: {'FAIL' if failed else 'pass'} on {args.gds}, top cell {top.name}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
