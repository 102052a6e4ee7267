import argparse
import re
import sys

import odb

FILL = re.compile(r"^(FILLER|DECAP)")


def load(path):
    # a database of its own for each, since a second Design replaces the first one's
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if not FILL.match(inst.getMaster().getName())}


def fill(block):
    return {(inst.getName(), inst.getMaster().getName(), tuple(inst.getLocation())) for inst in block.getInsts()
            if FILL.match(inst.getMaster().getName())}


def wires(block):
    result = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = None
            continue
        result[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count()))
    return result


def main():
    parser = argparse.ArgumentParser(description="the ECO layout against the release layout")
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    release = load(args.release)
    release_cells = cells(release)
    release_wires = wires(release)
    release_fill = fill(release)
    eco = load(args.eco)
    eco_cells = cells(eco)
    eco_wires = wires(eco)
    eco_fill = fill(eco)

    added = sorted(set(eco_cells) - set(release_cells))
    removed = sorted(set(release_cells) - set(eco_cells))
    common = set(release_cells) & set(eco_cells)
    resized = sorted(name for name in common if release_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if release_cells[name][1:] != eco_cells[name][1:])
    unlocked = sorted(inst.getName() for inst in eco.getInsts() if inst.getName() in common
                      and not FILL.match(inst.getMaster().getName())
                      and (inst.getPlacementStatus() not in ("LOCKED", "FIRM") or not inst.isDoNotTouch()))
    new_nets = sorted(name for name in eco_wires if name not in release_wires)
    removed_nets = sorted(name for name in release_wires if name not in eco_wires)
    rerouted = sorted(name for name in eco_wires if name in release_wires and eco_wires[name] != release_wires[name])
    unrouted = sorted(name for name, wire in eco_wires.items() if wire is None
                      and len(eco.findNet(name).getITerms()) + len(eco.findNet(name).getBTerms()) > 1)

    lines = [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_resized {len(resized)}",
             f"cells_moved {len(moved)}", f"release_cells_not_locked_and_untouched {len(unlocked)}",
             f"nets_new {len(new_nets)}", f"nets_removed {len(removed_nets)}",
             f"release_nets_rerouted {len(rerouted)}", f"nets_rerouted {len(new_nets) + len(rerouted)}",
             f"nets_without_wire {len(unrouted)}",
             f"fill_cells {len(eco_fill)}, of the release's {len(release_fill)} gone or changed {len(release_fill - eco_fill)}"]
    for label, names in (("resized", resized), ("moved", moved), ("not_locked", unlocked), ("unrouted", unrouted)):
        lines.extend(f"{label} {name}" for name in names[:20])
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        handle.writelines(f"new {name}\n" for name in new_nets)
        handle.writelines(f"rerouted {name}\n" for name in rerouted)
        handle.writelines(f"removed {name}\n" for name in removed_nets)
    for line in lines:
        print(f"eco1_compare: {line}")
    if resized or moved or unlocked or unrouted:
        sys.exit("eco1_compare: a release cell changed, or a net has no wire")


if __name__ == "__main__":
    main()
