#!/usr/bin/env python3
# ============================================================================
#  clock_change.py  Insertion delay before and after a layout ECO
# ============================================================================

import argparse
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))


def read_figures(folder):
    path = folder / "clock.txt"
    if not path.is_file():
        sys.exit(f"FAIL  {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("=")
        figures[key] = float(value)
    return figures


def read_leaves(folder):
    path = folder / "leaves.txt"
    if not path.is_file():
        sys.exit(f"FAIL  {path} is missing, so no leaf was touched by a left-out register")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def get(figures, key, folder):
    if key not in figures:
        sys.exit(f"FAIL  {key} is missing from {folder / 'clock.txt'}")
    return figures[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="clock report folder of the start layout")
    parser.add_argument("--after", required=True, type=Path, help="clock report folder of the ECO layout")
    parser.add_argument("--added", required=True, type=int, help="registers that the ECO adds")
    parser.add_argument("--limit", required=True, type=float, help="largest change of the mean in ps")
    args = parser.parse_args()

    before = read_figures(args.before)
    after = read_figures(args.after)
    leaves = read_leaves(args.after)
    failures = []

    # Registers left out
    left_before = int(get(before, "tree.excluded_registers", args.before))
    left_after = int(get(after, "tree.excluded_registers", args.after))
    if left_after != args.added:
        failures.append(f"{left_after} registers left out of the ECO layout's mean, {args.added} added")
    if left_before != 0:
        failures.append(f"{left_before} of the added registers found in the start layout")

    # Mean at existing registers
    print(f"{'Insertion delay (ps)':<44} {'Corner':>6} {'Before':>8} {'After':>8} {'Change':>8}")
    print(f"{'-' * 44} {'-' * 6} {'-' * 8} {'-' * 8} {'-' * 8}")
    for corner, label in CORNERS:
        key = f"{corner}.existing_register_insertion_mean"
        old, new = get(before, key, args.before), get(after, key, args.after)
        change = new - old
        print(f"{'Existing registers, mean':<44} {label:>6} {old:8.1f} {new:8.1f} {change:+8.1f}")
        if abs(change) > args.limit:
            failures.append(f"mean at existing registers moved by {change:+.2f} ps at {label}, "
                            f"at most {args.limit:g} ps")

    # Touched leaves
    for leaf in leaves:
        count_before = int(get(before, f"tree.{leaf}_registers", args.before))
        count_after = int(get(after, f"tree.{leaf}_registers", args.after))
        added = int(get(after, f"tree.{leaf}_added", args.after))
        if count_before != count_after:
            failures.append(f"leaf {leaf} clocks {count_before} registers before and {count_after} after")
        for corner, label in CORNERS:
            key = f"{corner}.{leaf}_insertion_mean"
            old, new = get(before, key, args.before), get(after, key, args.after)
            name = f"Leaf {leaf}, {count_after} + {added} added"
            print(f"{name:<44} {label:>6} {old:8.1f} {new:8.1f} {new - old:+8.1f}")

    for text in failures:
        print(f"FAIL  {text}")
    if not failures:
        print(f"PASS  mean at existing registers within {args.limit:g} ps of the start layout, "
              f"{left_after} registers left out, {len(leaves)} leaves touched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
