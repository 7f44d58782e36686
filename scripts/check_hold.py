#!/usr/bin/env python3
# ============================================================================
#  check_hold.py  Holds the hold report's cell count to the targets
# ============================================================================

# The hold cells of each outline are at most release 1.2's base count, and
# the reduced outline's at most 10% over the base's (the targets of
# revision B). The count is the Total row of the report's first section.

import argparse
import re
import sys
from pathlib import Path

from check_clock import judge
from check_route import read_pending

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)\s*$")


def hold_cells(path):
    if not path.exists():
        sys.exit(f"FAIL {path}: no hold report")
    rows = [TOTAL.match(line) for line in path.read_text().splitlines()]
    totals = [row for row in rows if row]
    if len(totals) != 1:
        sys.exit(f"FAIL {path}: {len(totals)} Total rows, expected one")
    return int(totals[0][2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="hold.rpt of this outline")
    parser.add_argument("--base", help="hold.rpt of the base outline, for the reduced one")
    parser.add_argument("--max-cells", type=int, required=True, help="most hold cells in an outline")
    parser.add_argument("--max-over-base", type=float, default=0.10,
                        help="largest share over the base's count, for the reduced outline")
    parser.add_argument("--key", required=True, help="key of this check in the pending list")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    cells = hold_cells(Path(args.report))
    pending = read_pending(Path(args.pending))
    targets = [("cells", f"hold cells, at most {args.max_cells:,}", cells, cells <= args.max_cells)]
    if args.base:
        base = hold_cells(Path(args.base))
        bound = base * (1 + args.max_over_base)
        targets.append(("over_base",
                        f"hold cells, at most {args.max_over_base:.0%} over the base's {base:,} ({bound:,.0f})",
                        cells, cells <= bound))

    return judge(targets, args.key, pending, args.pending, ",")


if __name__ == "__main__":
    sys.exit(main())
