"""Compares the timing of the hand-off models with flat timing of the final database, corner by corner.

Each table holds, for every port, the worst setup and hold slack for each transition at the port: the flat one from
flow/interface_timing.tcl, the model one from scripts/model_timing.tcl (late model for setup, early for hold,
instance without derate). A check fails where the model is optimistic by more than --optimism-ps or pessimistic by
more than --pessimism-ps, on any port, where a port is timed on one side only, where an interface has no timed input
or output, or where a line cannot be read.
"""
import argparse
import sys

CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
INTERFACES = (("req_", "req"), ("rsp_", "rsp"), ("split_", "split"), ("axi_", "axi"), ("apb_", "apb"),
              ("scan_in", "scan"), ("scan_out", "scan"), ("rst_core_n", "reset"), ("presetn", "reset"))
CLOCKS = ("clk_core", "pclk")


def read_table(path):
    ports = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"check_timing_model: FAIL, {error}")
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0] in ("#", "reference"):
            continue
        if words[0] != "port" or len(words) != 7:
            sys.exit(f"check_timing_model: FAIL, {path}:{number}: unparsed line: {line.strip()}")
        try:
            values = [None if word == "none" else float(word) for word in words[3:]]
        except ValueError:
            sys.exit(f"check_timing_model: FAIL, {path}:{number}: unparsed slack: {line.strip()}")
        ports[words[1]] = (words[2], dict(zip(CHECKS, values)))
    if not ports:
        sys.exit(f"check_timing_model: FAIL, no ports in {path}")
    return ports


def interface_of(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


def compare(corner, flat_path, model_path, args):
    flat = read_table(flat_path)
    model = read_table(model_path)
    failures = []
    worst = {}
    for port, (direction, flat_slacks) in sorted(flat.items()):
        if port in CLOCKS:
            continue
        interface = interface_of(port)
        if port not in model:
            failures.append(f"{corner}: port {port} is not on the wrapper")
            continue
        if interface is None:
            if any(value is not None for value in flat_slacks.values()):
                failures.append(f"{corner}: port {port} is timed but belongs to no interface")
            continue
        for check in CHECKS:
            flat_slack, model_slack = flat_slacks[check], model[port][1][check]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                failures.append(f"{corner}: {port} {check} is timed on one side only "
                                f"(flat {flat_slack}, model {model_slack})")
                continue
            diff = model_slack - flat_slack
            if diff > args.optimism_ps:
                failures.append(f"{corner}: {port} {check} optimistic by {diff:.1f} ps "
                                f"(flat {flat_slack:.1f}, model {model_slack:.1f})")
            elif -diff > args.pessimism_ps:
                failures.append(f"{corner}: {port} {check} pessimistic by {-diff:.1f} ps "
                                f"(flat {flat_slack:.1f}, model {model_slack:.1f})")
            key = (interface, direction, check.split("_")[0])
            old = worst.get(key, (flat_slack, model_slack))
            worst[key] = (min(old[0], flat_slack), min(old[1], model_slack))
    for interface in ("req", "rsp", "split", "axi", "apb", "scan"):
        for direction in ("input", "output"):
            if (interface, direction, "setup") not in worst:
                failures.append(f"{corner}: no timed {interface} {direction}")
    lines = []
    for (interface, direction, check), (flat_worst, model_worst) in sorted(worst.items()):
        diff = model_worst - flat_worst
        lines.append(f"{corner:8s} {interface:6s} {direction:7s} {check:6s} {flat_worst:10.1f} {model_worst:10.1f} "
                     f"{diff:7.1f}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "FLAT", "MODEL"), required=True)
    parser.add_argument("--optimism-ps", type=float, required=True)
    parser.add_argument("--pessimism-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"timing models against flat timing, worst slack of each interface (ps); a port fails where the model "
             f"is optimistic by more than {args.optimism_ps} ps or pessimistic by more than {args.pessimism_ps} ps",
             f"{'corner':8s} {'iface':6s} {'port':7s} {'check':6s} {'flat':>10s} {'model':>10s} {'diff':>7s}"]
    failures = []
    for corner, flat_path, model_path in args.corner:
        corner_lines, corner_failures = compare(corner, flat_path, model_path, args)
        lines += corner_lines
        failures += corner_failures
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"check_timing_model: {'FAIL' if failures else 'pass'} ({len(args.corner)} corners, "
                 f"{len(failures)} failures)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
