import re
import sys

# a bad copy of the timing model: the clock-to-output delay of rsp_valid scaled by 1.25
source, copy = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'    pin\("rsp_valid"\) \{\n.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit("scale_model_arc: no rsp_valid in the model")


def scale(match):
    values = ",".join(f"{float(value) * 1.25:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


block, count = re.subn(r'(cell_(?:rise|fall)\(template_\d+\) \{\n\s*index_1\("[^"]*"\);\n\s*)values\("([^"]*)"\);',
                       scale, pin.group(0))
if count != 2:
    sys.exit(f"scale_model_arc: {count} delay tables on rsp_valid, expected 2")
open(copy, "w").write(text.replace(pin.group(0), block))
