"""Late and early timing models of hde for one corner, fitted to flat timing.

Source: the nominal model that write_timing_model writes from the final database (it sets the derates of the
constraints aside and keeps only the slowest clock-to-output of each output), the flat timing of the same database
at the same corner with the operation constraints and their derates (flow/interface_timing.tcl), and the timing of
the nominal model in a wrapper with the same constraints (scripts/model_timing.tcl).

Derivation, for each port, check (setup, hold) and transition at the port, with the offset
    offset = slack of the nominal model - flat slack   (positive where the nominal model is optimistic):
  - setup and hold arcs of an input: the constraint value + offset + margin, in both models;
  - clock-to-output of an output, late model: value at the constraints' load + offset + margin, and the table's
    change with load away from that point scaled by 1 + derate;
  - clock-to-output of an output, early model: value at the load - offset - margin, and the change with load scaled
    by 1 - derate.
At the constraints' load each check of the models is then the flat slack less the margin. Arcs of ports that the
operation constraints leave untimed on both sides are kept as written, and the fit report lists them.

write_timing_model keeps an input's setup and hold margins in a map ordered by the address of each clock edge, so a
pin checked against both clocks (presetn, rst_core_n, scan_en, test_mode) gets its timing groups in an order that
can change from one process to the next. The models therefore list each pin's timing groups sorted by related pin,
timing type and timing sense, and the same nominal values give the same files in any order.
"""
import argparse
import re
import sys

CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def read_table(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] in ("#", "reference"):
            continue
        if words[0] != "port" or len(words) != 7:
            sys.exit(f"fit_timing_model: {path}:{number}: unparsed line: {line.strip()}")
        values = [None if word == "none" else float(word) for word in words[3:]]
        ports[words[1]] = (words[2], dict(zip(CHECKS, values)))
    if not ports:
        sys.exit(f"fit_timing_model: no ports in {path}")
    return ports


def offsets(flat, model):
    """offset per port and check; None where untimed on both sides; an error where timed on one side only"""
    result = {}
    one_sided = []
    for port, (direction, flat_slacks) in flat.items():
        if port not in model:
            sys.exit(f"fit_timing_model: port {port} is not in the model's timing")
        model_slacks = model[port][1]
        result[port] = {}
        for check in CHECKS:
            flat_slack, model_slack = flat_slacks[check], model_slacks[check]
            if flat_slack is None and model_slack is None:
                result[port][check] = None
            elif flat_slack is None or model_slack is None:
                one_sided.append(f"{port} {check}")
                result[port][check] = None
            else:
                result[port][check] = model_slack - flat_slack
    return result, one_sided


def interpolate(index, values, load):
    if load <= index[0]:
        i = 0
    elif load >= index[-1]:
        i = len(index) - 2
    else:
        i = max(j for j in range(len(index) - 1) if index[j] <= load)
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def number_list(text):
    return [float(word) for word in text.replace('"', "").split(",")]


def parse_groups(lines):
    """the lines as a tree of groups: a group is [opening line, children, closing line], a child a line or a group"""
    root = [None, [], None]
    stack = [root]
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = [line, [], None]
            stack[-1][1].append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                sys.exit(f"fit_timing_model: line {number}: closing brace without a group")
            stack.pop()[2] = line
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        sys.exit("fit_timing_model: the nominal model ends inside a group")
    return root


def group_lines(group):
    out = [group[0]] if group[0] is not None else []
    for child in group[1]:
        out.extend(group_lines(child) if isinstance(child, list) else [child])
    if group[2] is not None:
        out.append(group[2])
    return out


def timing_key(group):
    attributes = {}
    for child in group[1]:
        if isinstance(child, str):
            match = re.match(r'\s*(related_pin|timing_type|timing_sense) : "?([^";]*)"?;', child)
            if match:
                attributes[match.group(1)] = match.group(2)
    return (attributes.get("related_pin", ""), attributes.get("timing_type", ""),
            attributes.get("timing_sense", ""), "".join(group_lines(group)))


def sort_timing_groups(group):
    children = group[1]
    slots = [i for i, child in enumerate(children) if isinstance(child, list) and child[0].strip() == "timing() {"]
    for slot, timing in zip(slots, sorted((children[i] for i in slots), key=timing_key)):
        children[slot] = timing
    for child in children:
        if isinstance(child, list):
            sort_timing_groups(child)


def timing_groups_in_order(lines):
    """the nominal model with each pin's timing groups sorted by related pin, timing type and timing sense"""
    root = parse_groups(lines)
    if group_lines(root) != lines:
        sys.exit("fit_timing_model: the nominal model does not read back as written")
    sort_timing_groups(root)
    return group_lines(root)


def fit(lines, fits, late, args, report):
    """rewrite the lines of the nominal model; late selects the clock-to-output side"""
    out = []
    pin = None
    timing_type = None
    index_1 = None
    group = None
    fitted = {"setup": 0, "hold": 0, "clock_to_output": 0}
    kept = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
            if timing_type not in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path",
                                   "max_clock_tree_path"):
                sys.exit(f"fit_timing_model: pin {pin} has a {timing_type} arc, which the fit does not handle")
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
        if match:
            group = match.group(1)
            index_1 = None
        match = re.match(r'index_1\("([^"]*)"\);', stripped)
        if match:
            index_1 = number_list(match.group(1))
        match = re.match(r'values\("([^"]*)"\);', stripped)
        if match and timing_type in ("setup_rising", "hold_rising", "rising_edge") and group in (
                "rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            values = number_list(match.group(1))
            transition = "rise" if "rise" in group else "fall"
            if timing_type == "rising_edge":
                check = ("setup_" if late else "hold_") + transition
            else:
                check = timing_type.split("_")[0] + "_" + transition
            if pin not in fits:
                sys.exit(f"fit_timing_model: pin {pin} of the model is not in the flat timing")
            offset = fits[pin][check]
            if offset is None:
                kept.append(f"{pin} {timing_type} {group}")
            elif timing_type == "rising_edge":
                if index_1 is None or len(index_1) != len(values):
                    sys.exit(f"fit_timing_model: pin {pin} {group} has no load index that fits its values")
                at_load = interpolate(index_1, values, args.load_ff)
                scale = 1 + args.derate if late else 1 - args.derate
                shift = offset + args.margin_ps if late else -offset - args.margin_ps
                values = [at_load + scale * (value - at_load) + shift for value in values]
                fitted["clock_to_output"] += 1
            else:
                values = [value + offset + args.margin_ps for value in values]
                fitted[timing_type.split("_")[0]] += 1
            text = ",".join(f"{value:.5f}" for value in values)
            line = line[:line.index('values("')] + f'values("{text}");\n'
        out.append(line)
    report.append(f"{'late' if late else 'early'} model: {fitted['setup']} setup, {fitted['hold']} hold and "
                  f"{fitted['clock_to_output']} clock-to-output tables fitted, {len(kept)} kept as written")
    report.extend(f"  kept: {item}" for item in kept)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model-timing", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--load-ff", type=float, required=True)
    parser.add_argument("--derate", type=float, required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model_timing)
    fits, one_sided = offsets(flat, model)
    if one_sided:
        sys.exit("fit_timing_model: timed on one side only: " + ", ".join(one_sided))
    lines = open(args.nominal).readlines()
    if not any(line.strip().startswith("comment :") for line in lines):
        sys.exit(f"fit_timing_model: no comment line in {args.nominal}")
    lines = timing_groups_in_order(lines)

    report = [f"fit of {args.nominal} to {args.flat}, corner {args.corner}, margin {args.margin_ps} ps, load "
              f"{args.load_ff} fF, derate {args.derate}"]
    worst = max((value, port, check) for port, checks in fits.items() for check, value in checks.items()
                if value is not None)
    report.append(f"largest optimism of the nominal model: {worst[0]:.1f} ps ({worst[1]} {worst[2]})")
    for late, path in ((True, args.late), (False, args.early)):
        side = "late" if late else "early"
        out = fit(lines, fits, late, args, report)
        use = "setup (read_liberty -max)" if late else "hold (read_liberty -min)"
        comment = (f'  comment : "hde timing model, {args.corner} corner, {side}, for {use}; generated by '
                   f"scripts/fit_timing_model.py from the nominal model of write_timing_model, fitted to flat "
                   f"timing of the final database with the operation constraints and their derates, "
                   f"{args.margin_ps} ps pessimistic at {args.load_ff} fF, timing groups of each pin sorted by "
                   f"related pin, timing type and sense; time the instance without derate\";\n")
        out = [comment if line.strip().startswith("comment :") else line for line in out]
        out = [re.sub(r"^library \((\w+)\)", lambda m: f"library ({m.group(1)}_{side})", line) for line in out]
        with open(path, "w") as handle:
            handle.writelines(out)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  kept")))


if __name__ == "__main__":
    main()
