#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, variables, command):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).digest())
    for name in variables:
        sha.update(f"{name}={os.environ.get(name, '')}".encode())
    sha.update("\0".join(command).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    # restarts follow content, never dates, because the checkout is laid anew while build/ survives
    stamp_dir = os.path.join(args.build, "stamps")
    log_dir = os.path.join(args.build, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, f"{args.name}.sha256")
    key = digest(args.inputs, args.env, command)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"{args.name}: inputs unchanged, kept")
        return
    if os.path.isfile(stamp):
        os.remove(stamp)

    log = os.path.join(log_dir, f"{args.name}.log")
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(os.path.join(log_dir, "times.txt"), "a") as handle:
        handle.write(f"{args.name} {elapsed:.0f} s exit {result.returncode}\n")
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", log])
        sys.exit(f"{args.name}: failed after {elapsed:.0f} s (exit {result.returncode})")
    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        sys.exit(f"{args.name}: did not write {' '.join(absent)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
