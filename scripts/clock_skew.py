#!/usr/bin/env python3
"""Flat clock skew and insertion delay from the flat timing sessions"""

import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SKEW_LIMIT = 100.0
INSERTION_LIMIT = {"clk": 600.0, "clk_cfg": 710.0}


def log(text):
    print(f"clock_skew: {text}", flush=True)


def read_arrivals(path):
    """Sinks by clock as (late ps, early ps, pin, cell), and registers that drive a clock, such as the divider."""
    sinks = {}
    sources = []
    problems = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or words[6] not in ("sink", "source"):
            problems.append(f"unparsed: {line.strip()}")
            continue
        pin, cell, clock, _, late, early, role = words
        if clock == "none" or late == "none" or early == "none":
            problems.append(f"no propagated clock at {pin} ({cell})")
            continue
        try:
            late, early = float(late), float(early)
        except ValueError:
            problems.append(f"unparsed: {line.strip()}")
            continue
        if role == "source":
            sources.append((late, pin, clock))
            continue
        sinks.setdefault(clock, []).append((late, early, pin, cell))
    return sinks, sources, problems


def read_skew_report(path, clock):
    """report_clock_skew's setup skew of one clock, and the uncertainty that it holds."""
    text = open(path).read()
    match = re.search(rf"^Clock {re.escape(clock)}\n(.*?)^\s*(-?[\d.]+) setup skew", text, re.S | re.M)
    if match is None:
        return None, None
    uncertainty = re.search(r"^\s*(-?[\d.]+) clock uncertainty", match.group(1), re.M)
    return float(match.group(2)), float(uncertainty.group(1)) if uncertainty else 0.0


def judge(args, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    failures = 0

    def verdict(name, passed, detail):
        nonlocal failures
        log(f"{'PASS' if passed else 'FAIL'} {mode} {corner} {name}: {detail}")
        failures += not passed

    session_log = os.path.join(folder, "session.log")
    arrivals = os.path.join(folder, "clock_pins.txt")
    report = os.path.join(folder, "clock_skew.rpt")
    finished = os.path.isfile(session_log) and "flat_timing: done" in open(session_log).read()
    present = finished and os.path.isfile(arrivals) and os.path.isfile(report)
    verdict("session", present, f"arrivals from {folder}" if present else f"no finished session in {folder}")
    if not present:
        return failures

    text = open(session_log).read()
    unannotated = re.search(r"^flat_timing: unannotated_loaded_drivers (\d+)$", text, re.M)
    unread = len(re.findall(r"^Warning.*\.spef", text, re.M))
    annotated = unannotated is not None and unannotated.group(1) == "0" and unread == 0
    verdict("parasitics", annotated,
            f"{unannotated.group(1) if unannotated else 'unknown'} loaded drivers without parasitics, "
            f"{unread} SPEF lines not read")

    sinks, sources, problems = read_arrivals(arrivals)
    verdict("arrivals", not problems and "clk" in sinks,
            f"{sum(len(pins) for pins in sinks.values())} register and macro clock pins"
            + (f"; {len(problems)} unread, first {problems[0]}" if problems else ""))
    if "clk" not in sinks:
        return failures
    for late, pin, clock in sources:
        log(f"note {mode} {corner}: {pin} drives a clock and is left out of the skew ({late:.1f} ps on {clock})")
    unexpected = sorted(set(sinks) - set(INSERTION_LIMIT))
    verdict("clocks", not unexpected, "clocks at the sinks: " + " ".join(sorted(sinks)))

    # Spread of late arrivals at the clk sinks
    pins = sorted(sinks["clk"])
    earliest, latest = pins[0], pins[-1]
    spread = latest[0] - earliest[0]
    macros = sum(1 for pin in pins if pin[3].startswith("fake"))
    verdict("clk_skew", spread <= SKEW_LIMIT,
            f"{spread:.1f} ps over {len(pins)} pins ({macros} macro pins), at most {SKEW_LIMIT:.0f}; "
            f"earliest {earliest[0]:.1f} ps at {earliest[2]}, latest {latest[0]:.1f} ps at {latest[2]}")

    # Skew between launching and capturing registers
    figure, uncertainty = read_skew_report(report, "clk")
    if figure is None:
        verdict("clk_skew_report", False, f"no setup skew for clk in {report}")
    else:
        skew = figure - uncertainty
        verdict("clk_skew_report", skew <= SKEW_LIMIT,
                f"{skew:.1f} ps ({figure:.1f} ps reported, less {uncertainty:.1f} ps of uncertainty), "
                f"at most {SKEW_LIMIT:.0f}")

    # Insertion delay
    for clock, limit in INSERTION_LIMIT.items():
        if clock not in sinks:
            verdict(f"{clock}_insertion", False, "no sink on this clock")
            continue
        latest = max(sinks[clock])
        verdict(f"{clock}_insertion", latest[0] <= limit,
                f"{latest[0]:.1f} ps at {latest[2]}, at most {limit:.0f} ({len(sinks[clock])} pins)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    args = parser.parse_args()

    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            failures += judge(args, mode, corner)
    if failures:
        log(f"FAIL with {failures} failures")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
