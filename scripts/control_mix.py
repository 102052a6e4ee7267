import argparse
import collections
import re

from openroad import Design, Tech

# cell families by the change a spare of that kind can stand in for
CLASSES = [
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^BUF")),
    ("XOR and XNOR", re.compile(r"^X(N)?OR")),
    ("two-input AND, OR, NAND, NOR", re.compile(r"^(N?AND|N?OR)2")),
    ("wider AND, OR, NAND, NOR", re.compile(r"^(N?AND|N?OR)[3-9]")),
    ("AND-OR and OR-AND", re.compile(r"^(AO|OA)I?\d")),
    ("majority", re.compile(r"^MAJ")),
]


def family(master):
    for name, pattern in CLASSES:
        if pattern.search(master):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--units", nargs="+", required=True, help="register name prefixes of the control units")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()

    # the combinational fan-in of every register of the units, back to registers, ports and macros
    seen = set()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if not master.isSequential() or master.isBlock() or not name.startswith(tuple(args.units)):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "D" and iterm.getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                cell = iterm.getInst()
                if not iterm.isOutputSignal() or cell.getMaster().isSequential() or cell.getMaster().isBlock():
                    continue
                if cell.getName() in seen:
                    continue
                seen.add(cell.getName())
                counts[family(cell.getMaster().getName())] += 1
                nets.extend(other.getNet() for other in cell.getITerms() if other.isInputSignal() and other.getNet())

    total = sum(counts.values())
    print(f"control cells {total} in the fan-in of {', '.join(args.units)}")
    for name, _ in CLASSES + [("other", None)]:
        print(f"{name:30s} {counts[name]:6d} {100.0 * counts[name] / max(total, 1):5.1f}%")


if __name__ == "__main__":
    main()
