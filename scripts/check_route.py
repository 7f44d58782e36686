#!/usr/bin/env python3
# ============================================================================
#  check_route.py  Holds the routed layout to the CI gates
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="folder of the routing stage's reports")
    parser.add_argument("--checks", required=True, help="folder of the layout checks' reports")
    parser.add_argument("--log", default="5_route.log", help="the routing stage's log in its folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    route = Path(args.route)
    checks = Path(args.checks)
    pending = read_pending(Path(args.pending))
    figures = {}
    misses = []

    # Layout checks
    wanted = {
        "placement_legal": 1,
        "macros_unplaced": 0,
        "supply_pins_open": 0,
        "power_grid_connected": 1,
        "signal_nets_unrouted": 0,
    }
    found = {}
    for line in (checks / "checks.rpt").read_text().splitlines():
        name, value = line.split()
        found[name] = int(value)
    for name, value in wanted.items():
        if name not in found:
            sys.exit(f"FAIL {name}: missing from {checks / 'checks.rpt'}")
        figures[name] = found[name]
        if found[name] != value:
            misses.append((f"route_{name}", f"{name} is {found[name]}, needs {value}"))

    # Router violations, as detailed routing left them and on the final
    # routes after the repair on the extracted wires
    drc = [line for line in (route / "route_drc.rpt").read_text().splitlines() if line.strip()]
    figures["router_violation_lines"] = len(drc)
    if drc:
        misses.append(("route_drc", f"the router's report holds {len(drc)} lines of violations"))
    final_drc = [line for line in (checks / "final_drc.rpt").read_text().splitlines() if line.strip()]
    figures["final_violation_lines"] = len(final_drc)
    if final_drc:
        misses.append(("route_final_drc", f"the final routes' check holds {len(final_drc)} lines of violations"))

    # Antennas
    log = (route / args.log).read_text(errors="replace")
    antenna = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
    if not antenna:
        sys.exit("FAIL antenna: no antenna count in the routing log")
    figures["antenna_nets"] = int(antenna[-1])
    if int(antenna[-1]):
        misses.append(("route_antenna", f"{antenna[-1]} nets break the antenna rule"))

    # Slack
    timing = (route / "timing.rpt").read_text()
    setup = re.search(r"worst slack max (-?[\d.]+)", timing)
    hold = re.search(r"worst slack min (-?[\d.]+)", timing)
    if not setup or not hold:
        sys.exit(f"FAIL slack: worst slack not found in {route / 'timing.rpt'}")
    figures["setup_ps"] = float(setup[1])
    figures["hold_ps"] = float(hold[1])
    if float(setup[1]) < 0:
        misses.append(("route_setup", f"worst setup slack {setup[1]} ps"))
    if float(hold[1]) < 0:
        misses.append(("route_hold", f"worst hold slack {hold[1]} ps"))

    for name, value in figures.items():
        print(f"{name:<26} {value}")
    failed = 0
    for key, text in misses:
        if key in pending:
            print(f"OPEN {key}: {text} (listed: {pending[key]})")
        else:
            print(f"FAIL {key}: {text}, not listed in {args.pending}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
