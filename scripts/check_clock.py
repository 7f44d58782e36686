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

    # Targets by key
    targets = [
        ("mean_insertion_ss", "mean insertion at registers, SS, at most 340 ps",
         figure("slow.register_insertion_mean"), figure("slow.register_insertion_mean") <= 340.0),
        ("mean_insertion_derived_ss",
         f"mean insertion at registers, SS, within 10 ps of the derived {args.derived_ss:.1f} ps",
         figure("slow.register_insertion_mean"), abs(figure("slow.register_insertion_mean") - args.derived_ss) <= 10.0),
        ("skew_ss", "skew over registers, SS, at most 30 ps",
         figure("slow.skew_registers"), figure("slow.skew_registers") <= 30.0),
        ("registers_off_level",
         f"registers more than one level off the usual {figure('tree.clk_level_usual'):.0f}, none",
         figure("tree.clk_registers_off_level"), figure("tree.clk_registers_off_level") == 0),
        ("clock_buffers", "buffers and inverters of clk, gate copies apart, at most 1,000",
         figure("tree.clk_buffers") + figure("tree.clk_inverters"),
         figure("tree.clk_buffers") + figure("tree.clk_inverters") <= 1000),
        ("memory_lead_min_ss", "least memory lead over its capture registers, SS, at least 30 ps",
         figure("slow.memory_lead_min"), figure("slow.memory_lead_min") >= 30.0),
        ("memory_lead_max_ss", "greatest memory lead over its capture registers, SS, at most 90 ps",
         figure("slow.memory_lead_max"), figure("slow.memory_lead_max") <= 90.0),
        ("memory_lead_min_ff",
         f"least memory lead over its capture registers, FF, at least {args.lead_ff:.1f} ps",
         figure("fast.memory_lead_min"), figure("fast.memory_lead_min") >= args.lead_ff),
    ]
    if "slow.outline_mean_difference" in figures:
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            value = figure(f"{corner}.outline_mean_difference")
            targets.append((f"outline_mean_{label.lower()}",
                            f"mean insertion against the other outline, {label}, within 10 ps",
                            value, abs(value) <= 10.0))

    return judge(targets, args.key, pending, args.pending, ".1f")


def judge(targets, check, pending, pending_path, style):
    """A missed target passes only while its own key is listed."""
    keys = [f"{check}.{name}" for name, _, _, _ in targets]
    width = max(len(key) for key in keys)
    for key, (_, text, value, met) in zip(keys, targets):
        print(f"{'PASS' if met else 'MISS'} {key:<{width}}  {text}: {value:{style}}")

    missed = 0
    unlisted = 0
    for key, (_, _, value, met) in zip(keys, targets):
        if met:
            if key in pending:
                print(f"NOTE {key}: met, but still listed in {pending_path}")
            continue
        missed += 1
        if key in pending:
            print(f"OPEN {key}: {value:{style}} (listed: {pending[key]})")
        else:
            print(f"FAIL {key}: {value:{style}}, not listed in {pending_path}")
            unlisted += 1

    # Rows of this check that name no target waive nothing
    for row in pending:
        if (row == check or row.startswith(check + ".")) and row not in keys:
            print(f"NOTE {row}: listed in {pending_path}, but names no target of this check")

    if not missed:
        print(f"{check}: {len(targets)} targets met")
        return 0
    if not unlisted:
        print(f"OPEN {check}: {missed} of {len(targets)} targets missed, each listed")
        return 0
    print(f"FAIL {check}: {missed} of {len(targets)} targets missed, {unlisted} not listed in {pending_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
