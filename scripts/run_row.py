import argparse
import csv
import os
import subprocess

COLUMNS = ["run", "commit", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "cell_area_um2",
           "placed_cells", "note"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--overflow", default="")
    parser.add_argument("--drc", default="")
    parser.add_argument("--note", default="")
    parser.add_argument("--csv", default="runs/runs.csv")
    args = parser.parse_args()

    figures = {}
    for line in open(args.summary):
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    row = {"run": args.run, "commit": commit, "stage": args.stage, "overflow": args.overflow, "drc": args.drc,
           "note": args.note}
    for name in ("wns_ps", "tns_ps", "hold_ps", "cell_area_um2", "placed_cells"):
        row[name] = figures.get(name, "")
    new = not os.path.exists(args.csv)
    with open(args.csv, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[name] for name in COLUMNS))


if __name__ == "__main__":
    main()
