import re
import sys

# two bad copies of the abstract: req_valid moved from the west edge to the east edge, and one M8 obstruction
source, moved_copy, m8_copy = sys.argv[1:4]
text = open(source).read()
width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))

pin = re.search(r"  PIN req_valid\n.*?  END req_valid\n", text, re.S)
if not pin:
    sys.exit("abstract_bad: no req_valid in the abstract")


def to_east(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {width - (x1 - x0):.3f} {y0} {width:.3f} {y1} ;"


moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", to_east, pin.group(0))
if moved == pin.group(0):
    sys.exit("abstract_bad: req_valid has no shape to move")
open(moved_copy, "w").write(text.replace(pin.group(0), moved))

if "  OBS\n" not in text:
    sys.exit("abstract_bad: no OBS in the abstract")
open(m8_copy, "w").write(text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n", 1))
