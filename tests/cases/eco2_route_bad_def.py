import argparse
import re
import sys

# a copy of a DEF with one held net's wire moved by a track, an M6 wire on a changed net and one VDD path gone;
# the DEF comparison must fail on each, and the splice must refuse the M6 wire
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--nets", required=True)
parser.add_argument("--plant", nargs="+", choices=["moved", "m6", "power"], default=["moved", "m6", "power"])
args = parser.parse_args()

changed = {line.split()[-1] for line in open(args.nets) if line.strip() and not line.startswith("#")}
lines = open(args.source).readlines()
section = None
name = None
planted = set()
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["NETS"], ["SPECIALNETS"]):
        section = words[0]
    if words[:1] == ["-"]:
        name = words[1]
    routed = re.match(r"^(\s*\+ ROUTED \S+ \( )(\d+)( .*)$", line)
    if section == "NETS" and routed and "moved" in args.plant and "moved" not in planted and name not in changed:
        lines[index] = f"{routed.group(1)}{int(routed.group(2)) + 36}{routed.group(3)}\n"
        planted.add("moved")
        print(f"eco2_route_bad_def: {name} moved by 36 nm")
    if section == "NETS" and routed and "m6" in args.plant and "m6" not in planted and name in changed:
        x, y = re.findall(r"\( (\d+) (\d+)", line)[0]
        lines[index] = line + f"      NEW M6 ( {x} {y} ) ( {int(x) + 576} * )\n"
        planted.add("m6")
        print(f"eco2_route_bad_def: M6 wire added to {name}")
    if section == "SPECIALNETS" and name == "VDD" and "power" in args.plant and "power" not in planted \
            and words[:1] == ["NEW"] and not line.rstrip().endswith(";"):
        lines[index] = ""
        planted.add("power")
        print("eco2_route_bad_def: one VDD path removed")
missing = set(args.plant) - planted
if missing:
    sys.exit(f"eco2_route_bad_def: nothing to plant for {' '.join(sorted(missing))}")
open(args.target, "w").writelines(lines)
