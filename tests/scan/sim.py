#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

FLAVOURS = ["L", "SL"]
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
PHYSICAL_ONLY = ["DECAPx2b", "TAPCELL_WITH_FILLER"]

# flops get 10 ps to Q, so that in a zero-delay run a flop behind more clock buffers than its
# neighbour cannot take the neighbour's new value on the same edge
SEQ_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def cell_models(flow_home, work):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = []
    os.makedirs(work, exist_ok=True)
    for flavour in FLAVOURS:
        target = os.path.join(work, f"asap7_cells_{flavour}.v")
        parts = []
        for name in MODEL_FILES:
            text = open(os.path.join(stdcell, name)).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "SEQ" in name:
                text = SEQ_OUTPUT.sub(r"\1buf #0.01 (\2, ", text)
            parts.append(text)
        parts.extend(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n" for name in PHYSICAL_ONLY)
        with open(target, "w") as handle:
            handle.write("\n".join(parts))
        models.append(target)
    # Icarus rejects the SRAM model's specify block, which holds only zero placeholders
    sram = open(os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x64.v")).read()
    target = os.path.join(work, "fakeram_256x64.v")
    with open(target, "w") as handle:
        handle.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram, flags=re.S))
    models.append(target)
    return models


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def compile_bench(top, sources, work, name):
    image = os.path.join(work, f"{name}.vvp")
    log = os.path.join(work, f"{name}_compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + sources
    if run(command, log) != 0:
        lines = [line for line in open(log) if "sorry: ifnone" not in line]
        sys.stdout.write("".join(lines[-20:]))
        sys.exit(f"{name}: compilation failed, log in {log}")
    return image


def simulate(image, plusargs, work, name, prefix):
    log = os.path.join(work, f"{name}.log")
    code = run(["vvp", "-n", image] + plusargs, log)
    lines = [line.rstrip("\n") for line in open(log)]
    report = [line for line in lines if line.startswith(prefix)]
    for line in report:
        print(line)
    passed = code == 0 and bool(report) and report[-1].endswith("PASS")
    return passed, log


def verdict(name, passed, expect_fail, start, log):
    elapsed = time.time() - start
    if expect_fail:
        if passed:
            sys.exit(f"{name}: the broken input passed, so the bench cannot see this fault ({elapsed:.0f} s)")
        print(f"{name}: failed on the broken input as it must ({elapsed:.0f} s, log in {log})")
        return
    if not passed:
        sys.exit(f"{name}: FAIL ({elapsed:.0f} s, log in {log})")
    print(f"{name}: pass ({elapsed:.0f} s)")


def swap_scan_inputs(netlist, target, first, second):
    text = open(netlist).read()
    connections = []
    for flop in (first, second):
        escaped = re.escape(flop)
        match = re.search(rf"\s\\?{escaped}\s+\((.*?)\);", text, re.S)
        if match is None:
            sys.exit(f"scan-sim: {flop} not found in {netlist}")
        pin = re.search(r"\.SI\(([^()]*(?:\([^()]*\))?[^()]*)\)", match.group(1))
        if pin is None:
            sys.exit(f"scan-sim: {flop} has no SI connection")
        connections.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(connections)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(target, "w") as handle:
        handle.write(text)


def shift(args):
    start = time.time()
    chains = json.load(open(args.chains))["chains"]
    work = args.work
    os.makedirs(work, exist_ok=True)
    netlist = args.netlist

    table = os.path.join(work, "chains.txt")
    with open(table, "w") as handle:
        for chain in chains:
            parity = chain["parity"] ^ (1 if args.fault == "parity" and chain["index"] == 0 else 0)
            handle.write(f"{chain['index']} {chain['length']} {parity}\n")

    if args.fault == "swap":
        first, second = chains[0], chains[1]
        netlist = os.path.join(work, "swapped.v")
        swap_scan_inputs(args.netlist, netlist, first["flops"][first["length"] // 2],
                         second["flops"][second["length"] // 2])
        print(f"scan-sim: SI of {first['flops'][first['length'] // 2]} and "
              f"{second['flops'][second['length'] // 2]} swapped in {netlist}")

    models = cell_models(args.flow_home, os.path.join(work, "cells"))
    image = compile_bench("scan_shift_tb", [args.bench, netlist] + models, work, "scan_shift")
    passed, log = simulate(image, [f"+chains={table}", f"+seed={args.seed}"], work, "scan_shift", "scan_shift:")
    verdict("scan-sim", passed, args.expect_fail, start, log)


def reset(args):
    start = time.time()
    work = args.work
    os.makedirs(work, exist_ok=True)
    models = cell_models(args.flow_home, os.path.join(work, "cells"))
    image = compile_bench("reset_xcheck_tb", [args.bench, args.netlist] + models, work,
                          "reset_xcheck")
    results = []
    for scenario in args.scenarios:
        passed, log = simulate(image, [f"+scenario={scenario}", f"+core_ns={args.core_ns}",
                                       f"+apb_ns={args.apb_ns}"], work, f"reset_xcheck_{scenario}",
                               "reset_xcheck:")
        results.append((passed, log))
    failed = [log for passed, log in results if not passed]
    verdict("reset-sim", not failed, args.expect_fail, start, failed[0] if failed else results[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    commands = parser.add_subparsers(dest="command", required=True)

    shift_parser = commands.add_parser("shift")
    shift_parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    shift_parser.add_argument("--chains", required=True)
    shift_parser.add_argument("--seed", type=int, default=1)
    shift_parser.add_argument("--fault", choices=["none", "swap", "parity"], default="none")

    reset_parser = commands.add_parser("reset")
    reset_parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    reset_parser.add_argument("--scenarios", nargs="+", default=["both", "core", "apb"])
    reset_parser.add_argument("--core-ns", type=float, default=50.0)
    reset_parser.add_argument("--apb-ns", type=float, default=50.0)

    args = parser.parse_args()
    if args.command == "shift":
        shift(args)
    else:
        reset(args)


if __name__ == "__main__":
    main()
