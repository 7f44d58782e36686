#!/usr/bin/env python3
# ============================================================================
#  check_clock.py  Holds the clock report to the structure's targets
# ============================================================================

import argparse
import sys
from pathlib import Path

from check_route import read_pending


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, equals, value = line.partition("=")
        if not equals:
            sys.exit(f"FAIL {path}:{number}: unparsed line '{line}'")
        try:
            figures[key] = float(value)
        except ValueError:
            sys.exit(f"FAIL {path}:{number}: '{value}' is not a number")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="clock.txt of the clock report")
    parser.add_argument("--derived-ss", type=float, required=True,
                        help="mean insertion at registers at SS that the specification derives, ps")
    parser.add_argument("--lead-ff", type=float, required=True,
                        help="least memory lead at FF that the hold cells are planned on, ps")
    parser.add_argument("--key", required=True, help="key of this check in the pending list")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(Path(args.figures))
    pending = read_pending(Path(args.pending))

    def figure(key):
        if key not in figures:
            sys.exit(f"FAIL {key}: missing from {args.figures}")
        return figures[key]

    # Target, measured value and whether it is met
    targets = [
        ("mean insertion at registers, SS, at most 340 ps",
         figure("slow.register_insertion_mean"), figure("slow.register_insertion_mean") <= 340.0),
        (f"mean insertion at registers, SS, within 10 ps of the derived {args.derived_ss:.1f} ps",
         figure("slow.register_insertion_mean"), abs(figure("slow.register_insertion_mean") - args.derived_ss) <= 10.0),
        ("skew over registers, SS, at most 30 ps",
         figure("slow.skew_registers"), figure("slow.skew_registers") <= 30.0),
        (f"registers more than one level off the usual {figure('tree.clk_level_usual'):.0f}, none",
         figure("tree.clk_registers_off_level"), figure("tree.clk_registers_off_level") == 0),
        ("buffers and inverters of clk, gate copies apart, at most 1,000",
         figure("tree.clk_buffers") + figure("tree.clk_inverters"),
         figure("tree.clk_buffers") + figure("tree.clk_inverters") <= 1000),
        ("least memory lead over its capture registers, SS, at least 30 ps",
         figure("slow.memory_lead_min"), figure("slow.memory_lead_min") >= 30.0),
        ("greatest memory lead over its capture registers, SS, at most 90 ps",
         figure("slow.memory_lead_max"), figure("slow.memory_lead_max") <= 90.0),
        (f"least memory lead over its capture registers, FF, at least {args.lead_ff:.1f} ps",
         figure("fast.memory_lead_min"), figure("fast.memory_lead_min") >= args.lead_ff),
    ]
    if "slow.outline_mean_difference" in figures:
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            value = figure(f"{corner}.outline_mean_difference")
            targets.append((f"mean insertion against the other outline, {label}, within 10 ps",
                            value, abs(value) <= 10.0))

    missed = 0
    for text, value, met in targets:
        print(f"{'PASS' if met else 'MISS'} {text}: {value:.1f}")
        missed += not met
    if not missed:
        print(f"{args.key}: {len(targets)} targets met")
        return 0
    if args.key in pending:
        print(f"OPEN {args.key}: {missed} of {len(targets)} targets missed (listed: {pending[args.key]})")
        return 0
    print(f"FAIL {args.key}: {missed} of {len(targets)} targets missed, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
