"""A copy of scripts/fit_timing_model.py that keeps the timing groups in the order of the nominal model.

usage: unordered_fitter.py SOURCE COPY
"""
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
line = "    lines = timing_groups_in_order(lines)\n"
if text.count(line) != 1:
    sys.exit(f"unordered_fitter: {source} has {text.count(line)} lines that sort the timing groups, expected 1")
open(copy, "w").write(text.replace(line, ""))
