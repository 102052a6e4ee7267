import os
import sys

from openroad import Design, Tech


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    limit = float(os.environ.get("M7_SHARE_LIMIT_PCT", "25"))
    layer = block.getDataBase().getTech().findLayer("M7")
    core = block.getCoreArea()

    # a track is taken when a minimum-width wire on it would come closer than the spacing rule to a strap
    reach = layer.getWidth() // 2 + layer.getSpacing()
    track_xs = [x for x in block.findTrackGrid(layer).getGridX() if core.xMin() <= x <= core.xMax()]
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    straps.append((box.xMin() - reach, box.xMax() + reach))
    taken = sum(1 for x in track_xs if any(low < x < high for low, high in straps))
    share = 100.0 * taken / len(track_xs)
    print(f"m7_share: {len(straps)} straps take {taken} of {len(track_xs)} M7 tracks ({share:.1f}%, limit {limit:.0f}%)")
    if share > limit:
        sys.exit("m7_share: FAIL")


main()
