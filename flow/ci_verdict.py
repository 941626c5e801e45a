#!/usr/bin/env python3
"""Verdict of the placement checks"""

import re
import sys

CHECKS = ["constraints", "endpoints", "macros", "supply_pins", "grid_VDD", "grid_VSS"]


def verdict(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"ci: FAIL cannot read the check log: {error}")
        return 1
    mode = re.search(r"^ci: mode (\S+)", text, re.M)
    print(f"ci: log {path}, mode {mode.group(1) if mode else 'unknown'}")
    results = {name: state for state, name in re.findall(r"^ci: (PASS|FAIL) (\S+)", text, re.M)}
    failed = [name for name in CHECKS if results.get(name) != "PASS"]
    for name in CHECKS:
        print(f"ci: {name}: {results.get(name, 'NOT RUN')}")
    if not re.search(r"^ci: done with \d+ failures", text, re.M):
        print("ci: FAIL the check session did not finish")
        return 1
    if failed:
        print(f"ci: FAIL {', '.join(failed)}")
        return 1
    print("ci: PASS")
    return 0


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ci_verdict.py LOG...")
    failed = [path for path in sys.argv[1:] if verdict(path)]
    print("ci: PASS in every mode" if not failed else f"ci: FAIL in {len(failed)} of {len(sys.argv) - 1} modes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
