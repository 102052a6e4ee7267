import argparse
import os
import re
import sys

ROUND = re.compile(r"^round (\d+) drv (\d+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)$")
ROUTE = re.compile(r"^round (\d+) cells (\d+) nets (\d+) access (\d+) drc (\d+) route_s (\d+)$")
TOTAL = re.compile(r"^total rounds (\d+) rerouted_nets (\d+) drv (\d+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+) seconds (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    args = parser.parse_args()
    reports = os.path.join(args.build, "reports")
    failures = []

    def read(name):
        path = os.path.join(reports, name)
        if not os.path.exists(path):
            failures.append(f"{path} missing")
            return ""
        with open(path) as handle:
            return handle.read()

    plant = dict(line.split(" ", 1) for line in read("plant.txt").splitlines() if " " in line)
    checks = []
    extracted, routed, total = [], [], None
    for line in read("eco_rounds.txt").splitlines():
        if match := ROUND.match(line):
            extracted.append(match.groups())
        elif match := ROUTE.match(line):
            routed.append(match.groups())
        elif match := TOTAL.match(line):
            total = match.groups()
        else:
            failures.append(f"eco_rounds.txt: unparsed line '{line}'")

    routed_nets = {line.split(" ", 1)[1] for line in read("eco_nets.txt").splitlines() if " " in line}
    if "net" in plant:
        checks.append((plant["net"] in routed_nets, f"planted net {plant['net']} routed again"))
    if "endpoint" not in plant or "hold_after_ps" not in plant or "net" not in plant:
        failures.append("plant.txt: no endpoint, net or planted hold slack")
    elif not extracted:
        failures.append("eco_rounds.txt: no extraction")
    else:
        hold = float(extracted[0][3])
        checks.append((hold < 0, f"defect found: hold {hold:.1f} ps on the first extraction "
                                 f"(planted {plant['hold_after_ps']} ps at {plant['endpoint']})"))
    if total is None:
        failures.append("eco_rounds.txt: no total line")
    else:
        rounds, nets, drv, setup, hold, seconds = total
        checks.append((int(rounds) > 0 and int(nets) > 0, f"repaired: {rounds} rounds, {nets} nets routed again"))
        checks.append((all(route[4] == "0" for route in routed) and len(routed) == int(rounds),
                       f"routing violations: {', '.join(route[4] for route in routed) or 'no round'}"))
        checks.append((int(drv) == 0, f"slew, capacitance and fanout violations after: {drv}"))
        checks.append((float(hold) >= 0, f"hold after: {float(hold):.1f} ps"))
        checks.append((float(setup) >= 0, f"setup after: {float(setup):.1f} ps"))
    if read("eco_drv_after.txt") and "VIOLATED" in read("eco_drv_after.txt"):
        failures.append("eco_drv_after.txt lists a violation")
    if not os.path.exists(os.path.join(args.build, "11_eco.odb")):
        failures.append("11_eco.odb missing")

    for passed, text in checks:
        print(f"check_eco: {'pass' if passed else 'FAIL'} {text}")
    for text in failures:
        print(f"check_eco: FAIL {text}")
    failed = failures or not all(passed for passed, _ in checks)
    print(f"check_eco: {'FAIL' if failed else 'PASS'} {args.build}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
