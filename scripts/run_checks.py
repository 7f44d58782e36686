#!/usr/bin/env python3
# ============================================================================
#  run_checks.py  Runs the project's checks and counts them
# ============================================================================

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("steps", nargs="+", help="name=make-target pairs")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    for step in args.steps:
        name, _, target = step.partition("=")
        log = logs / f"{name}.log"
        start = time.monotonic()
        with log.open("w") as out:
            done = subprocess.run(["make", "--no-print-directory", target or name],
                                  stdout=out, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        if done.returncode == 0:
            passed += 1
            print(f"PASS {name:<24} {seconds:7.0f} s", flush=True)
        else:
            failed += 1
            print(f"FAIL {name:<24} {seconds:7.0f} s  (see {log})", flush=True)
            tail = log.read_text(errors="replace").splitlines()[-40:]
            print("\n".join("    " + line for line in tail), flush=True)
            if not args.keep_going:
                break

    print(f"checks: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
