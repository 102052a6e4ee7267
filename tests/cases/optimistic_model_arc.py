"""A bad copy of a timing model: one table of one arc of one pin moved by a number of ps.

usage: optimistic_model_arc.py SOURCE COPY PIN TIMING_TYPE GROUP DELTA_PS
A negative delta on a setup or hold constraint, or a positive one on a clock-to-output of the late model, makes the
model optimistic by that much.
"""
import re
import sys

source, copy, pin, timing_type, group, delta = sys.argv[1:7]
delta = float(delta)
lines = open(source).readlines()
current_pin = current_type = current_group = None
changed = 0
for number, line in enumerate(lines):
    stripped = line.strip()
    match = re.match(r'pin\("([^"]+)"\) \{', stripped)
    if match:
        current_pin, current_type = match.group(1), None
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        current_type = match.group(1)
    match = re.match(r"(\w+)\(", stripped)
    if match and not stripped.startswith(("values(", "index_1(")):
        current_group = match.group(1)
    match = re.match(r'values\("([^"]*)"\);', stripped)
    if match and (current_pin, current_type, current_group) == (pin, timing_type, group):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(1).split(","))
        lines[number] = line[:line.index('values("')] + f'values("{values}");\n'
        changed += 1
if changed != 1:
    sys.exit(f"optimistic_model_arc: {changed} tables of {pin} {timing_type} {group}, expected 1")
open(copy, "w").writelines(lines)
