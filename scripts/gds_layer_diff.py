import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(tech):
    names = {}
    if tech:
        with open(tech) as handle:
            text = handle.read()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff: {path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tech", help="KLayout technology whose layer map names the layers")
    parser.add_argument("--may-differ", nargs="*", default=[], help="layers, by name or as layer/datatype")
    parser.add_argument("--boxes", type=int, default=5, help="boxes of differences listed for each layer")
    parser.add_argument("--report")
    args = parser.parse_args()

    names = layer_names(args.tech)
    reference, reference_top, reference_layers = read(args.reference)
    candidate, candidate_top, candidate_layers = read(args.candidate)
    if reference_top.name != candidate_top.name:
        sys.exit(f"gds_layer_diff: top cells {reference_top.name} and {candidate_top.name} differ")
    if reference.dbu != candidate.dbu:
        sys.exit(f"gds_layer_diff: database units {reference.dbu} and {candidate.dbu} differ")
    known = set(names.values())
    unknown = [name for name in args.may_differ if name not in known and not re.fullmatch(r"\d+/\d+", name)]
    if unknown:
        sys.exit(f"gds_layer_diff: no layer named {' '.join(unknown)}")

    lines = []
    failed = False
    start = time.time()
    for key in sorted(set(reference_layers) | set(candidate_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        label = f"{name} ({key[0]}/{key[1]})"
        regions = []
        for layout, top, layers in ((reference, reference_top, reference_layers),
                                    (candidate, candidate_top, candidate_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key])).merged())
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * reference.dbu * reference.dbu
        if difference.is_empty():
            lines.append(f"{label}: unchanged, {regions[0].area() * reference.dbu * reference.dbu:.3f} um2")
            continue
        allowed = name in args.may_differ or f"{key[0]}/{key[1]}" in args.may_differ
        only_reference = (regions[0] - regions[1]).area() * reference.dbu * reference.dbu
        only_candidate = (regions[1] - regions[0]).area() * reference.dbu * reference.dbu
        lines.append(f"{'' if allowed else 'FAIL: '}{label}: differs by {area:.4f} um2 ({only_reference:.4f} um2 "
                     f"only in the reference, {only_candidate:.4f} um2 only in the candidate, "
                     f"{difference.count()} polygons)")
        for polygon in list(difference.each())[:args.boxes]:
            box = polygon.bbox()
            lines.append(f"  ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) "
                         f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f})")
        failed |= not allowed
    differing = [line.split(" (")[0].replace("FAIL: ", "") for line in lines if " differs by " in line]
    lines.append(f"layers that differ: {' '.join(differing) if differing else 'none'}")
    count = len(set(reference_layers) | set(candidate_layers))
    lines.append(f"compared {count} layers in {time.time() - start:.0f} s; "
                 "polygons only, labels are not compared")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
