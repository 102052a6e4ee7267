import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--x-initial", "unique", "--x-assign", "unique", "--top-module", "hde_tb", "-o", "bench", "-j", "2",
]


def copy_tree(source, target, patch):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source / "rtl", target / "rtl")
    shutil.copytree(source / "tb", target / "tb")
    if patch:
        # the fault patches name the patched copy under build/NAME/src
        subprocess.run(["patch", "-s", "--batch", "-p4", "-d", str(target), "-i", str(Path(patch).resolve())], check=True)


def build(tree, rtl_files):
    sources = sorted(str(path) for path in (tree / "tb" / "models").glob("*.sv"))
    sources += [str(tree / name) for name in rtl_files]
    sources += [str(tree / "tb" / "hde_tb_ref.sv"), str(tree / "tb" / "hde_tb.sv")]
    log = tree.with_suffix(".build.log")
    with open(log, "w") as out:
        status = subprocess.run(["verilator", *VERILATOR_FLAGS, "-Mdir", str(tree) + ".obj", *sources],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"clock_ratios: the bench of {tree.name} did not build, see {log}")


def run(tree, plusargs, period, phase, logs):
    log = logs / f"{tree.name}_{period}_{phase}.log"
    command = [str(tree) + ".obj/bench", "+verilator+seed+1", *plusargs, f"+pclk_phase_ns={phase}", f"+period_ns={period}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.rstrip() for line in open(log) if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and not failures and lines and lines[-1] == "BENCH PASS"
    meets = [line.split()[-1] for line in lines if line.startswith("clear of")]
    note = failures[0] if failures else f"status {status}" if not passed else "meets at " + "/".join(meets)
    return passed, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--tree", action="append", required=True, help="NAME=FOLDER with rtl/ and tb/")
    parser.add_argument("--fault", action="append", default=[])
    parser.add_argument("--periods", default="1.25 1.2 1.1111 1.0667 1.0")
    parser.add_argument("--phases", default="3.3 6.1")
    parser.add_argument("--design", required=True, help="design.json whose bench names the run")
    parser.add_argument("--run", default="ecc")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    plusargs = design["bench"]["plusargs"][args.run].split()
    work = Path(args.work)
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # one copy for each source tree, and one for each fault in it
    trees = []
    for item in args.tree:
        name, folder = item.split("=", 1)
        for patch in [None, *args.fault]:
            label = name if patch is None else f"{name}+{Path(patch).stem}"
            copy_tree(Path(folder), work / label, patch)
            trees.append((label, patch is None))
    with ThreadPoolExecutor(args.jobs // 2 or 1) as pool:
        rtl_files = ["rtl/" + Path(name).name for name in design["files"]]
        list(pool.map(lambda tree: build(work / tree[0], rtl_files), trees))

    points = [(period, phase) for period in args.periods.split() for phase in args.phases.split()]
    jobs = [(label, clean, period, phase) for label, clean in trees for period, phase in points]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(work / job[0], plusargs, job[2], job[3], logs), jobs))

    wrong = 0
    print(f"clock_ratios: run {args.run} ({' '.join(plusargs)})")
    print(f"{'sources':<40} {'clk_core ns':>11} {'pclk phase ns':>13}  result")
    for (label, clean, period, phase), (passed, note) in zip(jobs, results):
        expected = passed == clean
        wrong += not expected
        verdict = "pass" if passed else "fail"
        mark = "" if expected else "  UNEXPECTED"
        print(f"{label:<40} {period:>11} {phase:>13}  {verdict}: {note}{mark}")
    if wrong:
        sys.exit(f"clock_ratios: FAIL, {wrong} of {len(jobs)} runs did not end as expected")
    print(f"clock_ratios: PASS, {len(jobs)} runs: the sources pass at every point and each fault fails at every point")


main()
