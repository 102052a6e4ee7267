import argparse
import re
import sys

# bad inputs for the run-time pin masters of ECO 2's routing session (scripts/def_splice.py pins), taken from the
# pins report of a good run:
#   vias:   a copy of the reference DEF with the VIA12 of one changed pin written twice, so that the pin has two
#           vias in the reference and no single pad to keep
#   narrow: a copy of a cell LEF in which the M1 shapes of one pin that takes a new via are cut to 18 nm in height,
#           so that no VIA12 pad fits inside the pin
parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="plant", required=True)
vias = sub.add_parser("vias")
vias.add_argument("reference")
vias.add_argument("report")
vias.add_argument("target")
narrow = sub.add_parser("narrow")
narrow.add_argument("lef")
narrow.add_argument("report")
narrow.add_argument("eco")
narrow.add_argument("target")
args = parser.parse_args()

POINT = r"\((\d+) (\d+)\) \((\d+) (\d+)\)"
report = open(args.report).read().splitlines()

if args.plant == "vias":
    # a pin whose pad is the reference's own via, with the pad inside the pin
    pads = [re.search(r"^\S+ (\S+) (\S+): via of the reference at " + POINT + "$", line) for line in report]
    pads = [match for match in pads if match]
    if not pads:
        sys.exit(f"eco2_pins_bad: no pin on a reference via in {args.report}")
    lines = open(args.reference).readlines()
    for pad in pads:
        x0, y0, x1, y1 = (int(pad.group(index)) for index in range(3, 7))
        for index, line in enumerate(lines):
            via = re.search(r"\( (\d+) (\d+) \) (VIA12\S*)", line)
            if via and x0 <= int(via.group(1)) <= x1 and y0 <= int(via.group(2)) <= y1:
                end = ";" if line.rstrip().endswith(";") else ""
                lines[index] = line.rstrip().rstrip(";").rstrip() + "\n"
                lines.insert(index + 1, f"      NEW M1 ( {via.group(1)} {via.group(2)} ) {via.group(3)}{end}\n")
                open(args.target, "w").writelines(lines)
                print(f"eco2_pins_bad: second {via.group(3)} at ({via.group(1)} {via.group(2)}) on "
                      f"{pad.group(1)} {pad.group(2)}")
                sys.exit(0)
    sys.exit(f"eco2_pins_bad: no VIA12 of the reported pads found in {args.reference}")

# narrow: a pin that takes a new via, and its cell's master
pins = [re.search(r"^\S+ (\S+) (\S+): new via, pad inside the pin at ", line) for line in report]
pins = [match for match in pins if match]
if not pins:
    sys.exit(f"eco2_pins_bad: no pin with a new via in {args.report}")
instance, pin = pins[0].group(1), pins[0].group(2)
component = re.search(r"^\s*-\s+" + re.escape(instance) + r"\s+(\S+)", open(args.eco).read(), re.M)
if not component:
    sys.exit(f"eco2_pins_bad: {instance} is not in the COMPONENTS of {args.eco}")
master = component.group(1)
lines = open(args.lef).readlines()
in_macro = in_pin = False
layer = None
cut = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["MACRO", master]:
        in_macro = True
    elif in_macro and words[:2] == ["END", master]:
        in_macro = False
    elif in_macro and words[:2] == ["PIN", pin]:
        in_pin = True
    elif in_pin and words[:2] == ["END", pin]:
        in_pin = False
    elif in_pin and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_pin and layer == "M1" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y0 + 0.018:.3f} ;\n"
        cut += 1
if not cut:
    sys.exit(f"eco2_pins_bad: no M1 shape of {master} {pin} in {args.lef}")
open(args.target, "w").writelines(lines)
print(f"eco2_pins_bad: {cut} shapes of {master} {pin} cut to 18 nm ({instance})")
