import os
import re
import sys

from openroad import Design, Tech

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    limit = float(os.environ.get("SLVT_SHARE_LIMIT_PCT", "35"))

    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()) or not inst.isPlaced():
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    print(f"slvt_share: {slvt} of {cells} placed cells are SLVT ({share:.1f}%, limit {limit:.0f}%)")
    if not cells or share > limit:
        sys.exit("slvt_share: FAIL")


main()
