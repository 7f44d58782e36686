#!/usr/bin/env python3
# ============================================================================
#  check_outline.py  Pins and memories kept by the outline change
# ============================================================================

import argparse
import os
import sys

from check_floorplan import Checker, Layout, read_settings

TOLERANCE_UM = 0.0005


def same(a, b):
    return abs(a - b) < TOLERANCE_UM


def main():
    parser = argparse.ArgumentParser(description="Compare the reduced outline's pins and memories with the base's.")
    parser.add_argument("--base", required=True, help="the base outline's routed DEF")
    parser.add_argument("--reduced", required=True, help="the reduced outline's routed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    arguments = parser.parse_args()

    for path in (arguments.base, arguments.reduced, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1
    strip = float(read_settings(arguments.settings)["strip_width"])
    base = Layout(arguments.base)
    reduced = Layout(arguments.reduced)
    if not base.die or not reduced.die or not base.pins or not base.components:
        print("FAIL  a layout cannot be read")
        return 1
    check = Checker()

    # Outline
    wanted = [base.die[0], base.die[1], base.die[2] - strip, base.die[3]]
    check.result(all(same(a, b) for a, b in zip(reduced.die, wanted)),
                 f"reduced die {reduced.die} is the base's less the {strip:.3f} um strip")

    # Pins
    east = {name for name, (x, _) in base.pins.items() if same(x, base.die[2]) or x > base.die[2] - strip}
    check.result(set(base.pins) == set(reduced.pins),
                 f"{len(reduced.pins)} pins, the base's {len(base.pins)}")
    moved = []
    for name in sorted(set(base.pins) & set(reduced.pins)):
        x, y = base.pins[name]
        if name in east:
            x -= strip
        if not (same(reduced.pins[name][0], x) and same(reduced.pins[name][1], y)
                and reduced.pin_shapes[name] == base.pin_shapes[name]):
            moved.append(f"{name} at {reduced.pins[name][0]:.3f} {reduced.pins[name][1]:.3f}")
    kept = len(set(base.pins) - east)
    moved_kept = [text for text in moved if text.split()[0] not in east]
    moved_east = [text for text in moved if text.split()[0] in east]
    check.result(not moved_kept, f"{kept} west, north and south pins keep their places and shapes"
                 + (": " + ", ".join(moved_kept)[:300] if moved_kept else ""))
    check.result(not moved_east, f"{len(east)} east pins moved with the edge by {strip:.3f} um"
                 + (": " + ", ".join(moved_east)[:300] if moved_east else ""))

    # Memories
    memories = [name for name, (master, *_) in base.components.items() if master.startswith("fakeram")]
    changed = []
    for name in sorted(memories):
        master, x, y, orient = base.components[name]
        if name not in reduced.components:
            changed.append(f"{name} missing")
            continue
        other = reduced.components[name]
        if other[0] != master or not same(other[1], x) or not same(other[2], y) or other[3] != orient \
                or reduced.status[name] != base.status[name]:
            changed.append(f"{name} {other[3]} at {other[1]:.3f} {other[2]:.3f}")
    check.result(len(memories) == 23 and not changed,
                 f"{len(memories)} memories keep their places and orientations"
                 + ("" if not changed else ": " + ", ".join(changed)[:300]))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
