#!/usr/bin/env python3
# ============================================================================
#  check_repeat.py  Clock structure of two runs at other thread counts
# ============================================================================

# The trunk and H-tree must be the same cells, places and wires in both
# routed layouts, and the mean insertion and register skew within 5 ps.

import argparse
import re
import sys
from pathlib import Path

from check_clock import read_figures

STRUCTURE = re.compile(r"^clk_(root|htree_\d+_\d+)(_out)?$")


def structure(path):
    """Placed structure cells and the routed statements of their nets."""
    if not path.exists():
        sys.exit(f"FAIL {path}: no layout")
    cells, nets = {}, {}
    section, current = None, None
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section, current = None, None
        elif section == "components" and line.startswith("    - "):
            name = line.split()[1]
            if STRUCTURE.match(name):
                cells[name] = line.strip()
        elif section == "nets":
            if line.startswith("    - "):
                name = line.split()[1]
                current = name if STRUCTURE.match(name) else None
                if current:
                    nets[current] = [line.strip()]
            elif current:
                nets[current].append(line.strip())
                if line.rstrip().endswith(";"):
                    current = None
    if not cells or not nets:
        sys.exit(f"FAIL {path}: no trunk or H-tree found")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-a", required=True, help="routed DEF of the first run")
    parser.add_argument("--def-b", required=True, help="routed DEF of the second run")
    parser.add_argument("--clock-a", required=True, help="clock.txt of the first run")
    parser.add_argument("--clock-b", required=True, help="clock.txt of the second run")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    cells_a, nets_a = structure(Path(args.def_a))
    cells_b, nets_b = structure(Path(args.def_b))
    clock_a = read_figures(Path(args.clock_a))
    clock_b = read_figures(Path(args.clock_b))

    failed = 0
    judged = 0

    def judge(met, text):
        nonlocal failed, judged
        print(f"{'PASS' if met else 'FAIL'}  {text}")
        failed += not met
        judged += 1

    judge(cells_a == cells_b, f"{len(cells_a)} trunk and H-tree cells, same masters and places "
          f"({len(cells_b)} in the second run)")
    differing = sorted(name for name in set(nets_a) | set(nets_b) if nets_a.get(name) != nets_b.get(name))
    judge(not differing, f"{len(nets_a)} trunk and H-tree nets, same wires"
          + (f" (differ: {', '.join(differing[:5])})" if differing else ""))
    for key in ("slow.register_insertion_mean", "slow.skew_registers",
                "fast.register_insertion_mean", "fast.skew_registers"):
        if key not in clock_a or key not in clock_b:
            sys.exit(f"FAIL {key}: missing from a clock report")
        difference = clock_b[key] - clock_a[key]
        judge(abs(difference) <= args.tolerance,
              f"{key} {clock_a[key]:.1f} and {clock_b[key]:.1f} ps, {difference:+.1f} (at most {args.tolerance:g})")

    print(f"{judged - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
