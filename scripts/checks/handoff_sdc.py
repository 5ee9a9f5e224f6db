#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "handoff_sdc.tcl"
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(top, message):
    print(f"handoff_sdc FAIL {top}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of each level, top first")
    parser.add_argument("--spef", required=True, help="top SPEF; {corner} stands for slow, typical or fast")
    parser.add_argument("--block", action="append", default=[], help="INSTANCES=SPEF, instances as a pattern")
    parser.add_argument("--source", required=True, help="the constraints as committed")
    parser.add_argument("--handoff", required=True, help="hand-off SDC, with {mode} and {corner}")
    parser.add_argument("--mode", action="append", default=[], help="default: func bist shift")
    parser.add_argument("--corner", action="append", default=[], help="default: slow typical fast")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default="build/checks/handoff_sdc")
    args = parser.parse_args()
    modes = args.mode or ["func", "bist", "shift"]
    corners = args.corner or ["slow", "typical", "fast"]
    unknown = [corner for corner in corners if corner not in KIT_CORNERS]
    if unknown:
        fail(args.top, f"unknown corner {unknown[0]}")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    blocks = [entry.split("=", 1) for entry in args.block]

    # SESSIONS
    # Each file is timed in its own session, because a session cannot drop constraints once read.
    sessions = []
    for mode in modes:
        for corner in corners:
            for kind, sdc in (("source", args.source), ("handoff", args.handoff.format(mode=mode, corner=corner))):
                folder = work / f"{mode}_{corner}_{kind}"
                needed = args.netlist + [sdc, args.spef.format(corner=corner)]
                needed += [spef.format(corner=corner) for _, spef in blocks]
                missing = [path for path in needed if not Path(path).is_file()]
                if missing:
                    fail(args.top, f"missing input {missing[0]}")
                folder.mkdir(exist_ok=True)
                block_list = " ".join(f"{{{pattern}}} {{{os.path.abspath(spef.format(corner=corner))}}}"
                                      for pattern, spef in blocks)
                environment = dict(os.environ,
                                   CHECK_KIT_CORNER=KIT_CORNERS[corner], CHECK_TOP=args.top,
                                   CHECK_NETLISTS=" ".join(os.path.abspath(path) for path in args.netlist),
                                   CHECK_SPEF=os.path.abspath(args.spef.format(corner=corner)),
                                   CHECK_BLOCKS=block_list, CHECK_SDC=os.path.abspath(sdc),
                                   SIGNOFF_MODE=mode, SIGNOFF_CORNER=KIT_CORNERS[corner], TFE_SDC_MODE=mode,
                                   SIGNOFF_ROLE="slow" if corner == "slow" else "fast")
                sessions.append({"mode": mode, "corner": corner, "kind": kind, "folder": folder,
                                 "environment": environment})

    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            session = waiting.pop(0)
            log = open(session["folder"] / "sta.log", "w")
            session["process"] = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                                  stdout=log, stderr=subprocess.STDOUT,
                                                  env=session["environment"], cwd=session["folder"])
            running.append(session)
        time.sleep(1)
        running = [session for session in running if session["process"].poll() is None]

    # READINGS
    problems = []
    for session in sessions:
        label = f"{session['mode']} {session['corner']} {session['kind']}"
        log = (session["folder"] / "sta.log").read_text()
        error = re.search(r"^CHECK ERROR (.*)$", log, re.M)
        if error:
            problems.append(f"{label}: {error.group(1)}")
            continue
        if session["process"].returncode != 0 or "CHECK sdc end" not in log:
            problems.append(f"{label}: sta stopped, see {session['folder']}/sta.log")
            continue
        while_reading = log.split("CHECK sdc begin", 1)[1].split("CHECK sdc end", 1)[0]
        session["warnings"] = re.findall(r"^(?:Warning|Error)\b.*$", while_reading, re.M)
        session["slack"] = {}
        for side in ("max", "min"):
            found = re.search(rf"^CHECK {side} (\S+)$", log, re.M)
            if not found:
                problems.append(f"{label}: no {side} result")
            elif found.group(1) == "none":
                problems.append(f"{label}: no {'setup' if side == 'max' else 'hold'} path timed")
            else:
                session["slack"][side] = float(found.group(1))

    # TABLE
    print(f"  {'mode':<6} {'corner':<8} {'setup source':>13} {'hand-off':>9} {'hold source':>12} {'hand-off':>9}  (ps)")
    pairs = {}
    for session in sessions:
        pairs.setdefault((session["mode"], session["corner"]), {})[session["kind"]] = session
    worst = 0.0
    for (mode, corner), pair in pairs.items():
        cells = []
        for side in ("max", "min"):
            readings = [pair[kind].get("slack", {}).get(side) for kind in ("source", "handoff")]
            cells += [f"{value:>.4f}" if value is not None else "-" for value in readings]
            if None not in readings:
                difference = abs(readings[0] - readings[1])
                worst = max(worst, difference)
                if difference > args.tolerance:
                    check = "setup" if side == "max" else "hold"
                    problems.append(f"{mode} {corner}: worst {check} slack {readings[1]:.4f} ps with the hand-off "
                                    f"SDC against {readings[0]:.4f} ps")
        extra = [warning for warning in pair["handoff"].get("warnings", [])
                 if warning not in pair["source"].get("warnings", [])]
        if extra:
            problems.append(f"{mode} {corner}: the hand-off SDC raises {len(extra)} warnings, first: {extra[0]}")
        print(f"  {mode:<6} {corner:<8} {cells[0]:>13} {cells[1]:>9} {cells[2]:>12} {cells[3]:>9}")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(args.top, f"{len(problems)} problems in {len(pairs)} modes and corners")
    print(f"handoff_sdc PASS {args.top}: {len(pairs)} modes and corners, largest difference {worst:.4f} ps "
          f"(at most {args.tolerance} ps)")


if __name__ == "__main__":
    main()
