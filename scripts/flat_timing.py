#!/usr/bin/env python3
"""Flat timing of flu_top and its partitions, one OpenSTA session per mode and corner"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
PARTITIONS = [f"u_pipe{index}" for index in range(4)]
KNOWN_WARNINGS = ("STA-1212", "Warning 1212:")


def log(text):
    print(f"flat_timing: {text}", flush=True)


def corner_path(pattern, corner):
    return pattern.replace("{corner}", corner).replace("{CORNER}", {"slow": "SS", "fast": "FF"}[corner])


def run_session(args, mode, corner):
    """Run one session, and return whether it finished."""
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    session_log = os.path.join(folder, "session.log")
    if os.path.exists(session_log):
        os.remove(session_log)
    inputs = {
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_PIPE_NETLIST": args.pipe_netlist,
        "FLAT_TOP_SPEF": corner_path(args.top_spef, corner),
        "FLAT_PIPE_SPEF": corner_path(args.pipe_spef, corner),
        "FLAT_SDC": args.sdc,
    }
    missing = [path for path in inputs.values() if not os.path.isfile(path)]
    if missing:
        log(f"FAIL session {mode} {corner}: missing {', '.join(missing)}")
        return False
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder,
                       **{key: os.path.abspath(value) for key, value in inputs.items()})
    log(f"session {mode} {corner}: sta on {args.top_netlist} and {args.pipe_netlist}")
    start = time.time()
    with open(session_log, "w") as output:
        try:
            status = subprocess.call([args.sta, "-no_init", "-exit", os.path.join(ROOT, "scripts/flat_timing.tcl")],
                                     stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            status = "time-out"
    minutes = (time.time() - start) / 60
    finished = status == 0 and "flat_timing: done" in open(session_log).read()
    log(f"{'PASS' if finished else 'FAIL'} session {mode} {corner}: exit {status} after {minutes:.1f} minutes, "
        f"log {session_log}")
    return finished


def parse(session_log):
    """Figures of one session; unparsed flat_timing lines and errors make it unreadable."""
    figures = {"path": {"setup": [], "hold": []}, "crossing": {"setup": {}, "hold": {}},
               "crossing_path": {"setup": [], "hold": []}, "problems": [], "warnings": []}
    if not os.path.isfile(session_log):
        figures["problems"].append(f"no log {session_log}")
        return figures
    for line in open(session_log):
        line = line.rstrip("\n")
        if line.startswith(("Error", "ERROR")) or " Error " in line:
            figures["problems"].append(line)
            continue
        if line.startswith("Warning") and not any(code in line for code in KNOWN_WARNINGS):
            figures["warnings"].append(line)
            continue
        if not line.startswith("flat_timing: "):
            continue
        words = line.split()[1:]
        key = words[0]
        try:
            if key in ("instances", "unannotated_loaded_drivers", "clock_pins"):
                figures[key] = int(words[1])
            elif key == "clock_source_registers":
                figures[key] = words[2:]
            elif key == "input":
                figures.setdefault("inputs", []).append(words[3])
            elif key == "done":
                figures["done"] = True
            elif re.match(r"(setup|hold)_(wns|tns)$", key):
                figures[key] = float(words[1])
            elif re.match(r"(setup|hold)_path$", key):
                figures["path"][key.split("_")[0]].append((float(words[1]), words[2], words[3]))
            elif re.match(r"(setup|hold)_crossing_path$", key):
                figures["crossing_path"][key.split("_")[0]].append((words[1], float(words[2]), words[3], words[4]))
            elif re.match(r"(setup|hold)_crossing_wns$", key):
                figures["crossing"][key.split("_")[0]][words[1]] = None if words[2] == "none" else float(words[2])
            else:
                raise ValueError(key)
        except (ValueError, IndexError):
            figures["problems"].append(f"unparsed: {line}")
    return figures


def judge(args, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    figures = parse(os.path.join(folder, "session.log"))
    failures = 0

    def verdict(name, passed, detail):
        nonlocal failures
        log(f"{'PASS' if passed else 'FAIL'} {mode} {corner} {name}: {detail}")
        failures += not passed

    readable = not figures["problems"] and figures.get("done") and all(
        key in figures for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated_loaded_drivers"))
    verdict("session", readable, "all figures read" if readable else
            "; ".join(figures["problems"][:3]) or "figures missing, the session did not finish")
    if not readable:
        return failures
    expected = [os.path.abspath(path) for path in (args.top_netlist, args.pipe_netlist,
                                                   corner_path(args.top_spef, corner),
                                                   corner_path(args.pipe_spef, corner), args.sdc)]
    verdict("inputs", figures.get("inputs") == expected, " ".join(figures.get("inputs", [])))
    if figures["warnings"]:
        log(f"note {mode} {corner}: {len(figures['warnings'])} warnings, first: {figures['warnings'][0]}")
    unread = [line for line in figures["warnings"] if ".spef" in line]
    verdict("parasitics", figures["unannotated_loaded_drivers"] == 0 and not unread,
            f"{figures['unannotated_loaded_drivers']} loaded drivers without parasitics, {len(unread)} SPEF lines "
            f"not read, {figures.get('instances', 0)} instances" + (f"; first: {unread[0]}" if unread else ""))
    for check in ("setup", "hold"):
        wns = figures[f"{check}_wns"]
        tns = figures[f"{check}_tns"]
        verdict(check, wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps")
        for slack, start, end in figures["path"][check][:3]:
            log(f"    {slack:8.1f} ps  {start} -> {end}")
        for partition in PARTITIONS:
            if partition not in figures["crossing"][check]:
                verdict(f"{check}_crossing {partition}", False, "no figure")
                continue
            worst = figures["crossing"][check][partition]
            paths = [path for path in figures["crossing_path"][check] if path[0] == partition]
            detail = "no constrained path" if worst is None else f"WNS {worst:.1f} ps"
            if paths:
                detail += f", worst {paths[0][2]} -> {paths[0][3]}"
            verdict(f"{check}_crossing {partition}", worst is not None and worst >= 0, detail)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pipe-netlist", required=True)
    corner_help = "{corner} in the path stands for slow or fast, {CORNER} for SS or FF"
    parser.add_argument("--top-spef", required=True, help=corner_help)
    parser.add_argument("--pipe-spef", required=True, help=corner_help)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/flu_top.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for one session")
    stage = parser.add_mutually_exclusive_group()
    stage.add_argument("--sessions-only", action="store_true", help="run the sessions and judge nothing")
    stage.add_argument("--judge-only", action="store_true", help="judge the logs of earlier sessions")
    args = parser.parse_args()

    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            if not args.judge_only:
                failures += not run_session(args, mode, corner)
            if not args.sessions_only:
                failures += judge(args, mode, corner)
    if failures:
        log(f"FAIL with {failures} failures")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
