"""A copy of a nominal timing model with the timing groups of every pin in reverse order.

usage: reversed_timing_groups.py SOURCE COPY
The copy holds the same groups and values as the source, so a fitter that orders its output gives the same models
from both.
"""
import sys

source, copy = sys.argv[1:3]
lines = open(source).readlines()
out = []
stack = [[]]
pins_reordered = 0
for line in lines:
    stripped = line.strip()
    if stripped.endswith("{"):
        stack.append([line])
    elif stripped == "}":
        group = stack.pop()
        group.append(line)
        opening = group[0].strip()
        if opening.startswith("pin("):
            timings = [i for i, item in enumerate(group) if isinstance(item, list) and item[0].strip() == "timing() {"]
            if len(timings) > 1:
                reordered = [group[i] for i in reversed(timings)]
                for slot, timing in zip(timings, reordered):
                    group[slot] = timing
                pins_reordered += 1
        stack[-1].append(group)
    else:
        stack[-1].append(line)
if len(stack) != 1:
    sys.exit(f"reversed_timing_groups: {source} ends inside a group")


def flatten(items):
    for item in items:
        if isinstance(item, list):
            yield from flatten(item)
        else:
            yield item


out = list(flatten(stack[0]))
if sorted(out) != sorted(lines) or len(out) != len(lines):
    sys.exit("reversed_timing_groups: the copy does not hold the lines of the source")
if pins_reordered == 0:
    sys.exit(f"reversed_timing_groups: no pin of {source} has two timing groups")
open(copy, "w").writelines(out)
print(f"reversed_timing_groups: {pins_reordered} pins reordered in {copy}")
