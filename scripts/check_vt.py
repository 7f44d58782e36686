#!/usr/bin/env python3
# ============================================================================
#  check_vt.py  SLVT share of the layout's standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = Counter()
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            master = line.split()[2]
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour[1]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL no standard cells found in {args.def_file}")
    share = 100.0 * counts["SL"] / total
    print(f"standard cells {total}: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% (at most {args.limit:.1f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
