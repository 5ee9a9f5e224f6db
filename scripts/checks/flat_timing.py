#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
             "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def fail(top, message):
    print(f"flat_timing FAIL {top}: {message}")
    sys.exit(1)


def named(count, names):
    return f"{count}: " + " ".join(names) + (" ..." if count > len(names) else "")


def libraries(corner):
    libs = KIT / "lib" / "NLDM"
    found = [libs / f"asap7sc7p5t_{name.format(vt=vt, corner=corner)}"
             for vt in ("RVT", "LVT", "SLVT") for name in LIBRARIES]
    return found + [libs / f"{macro}.lib" for macro in MACROS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tfe_cluster")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of each level")
    parser.add_argument("--spef", required=True, help="top SPEF; {corner} stands for the corner's name")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCES=SPEF, instances as a pattern such as u_slice*")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--mode", action="append", default=[], help="default: func bist shift")
    parser.add_argument("--corner", action="append", default=[],
                        help="KIT=NAME, the kit corner and its name in the SPEF paths (default SS=SS FF=FF)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default="build/checks/flat_timing")
    args = parser.parse_args()
    modes = args.mode or ["func", "bist", "shift"]
    corners = dict(entry.split("=") for entry in (args.corner or ["SS=SS", "FF=FF"]))

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    blocks = []
    for entry in args.block:
        pattern, spef = entry.split("=", 1)
        blocks.append((pattern, spef))

    needed = args.netlist + args.sdc
    for name in corners.values():
        needed += [args.spef.format(corner=name)] + [spef.format(corner=name) for _, spef in blocks]
    missing = [path for path in dict.fromkeys(needed) if not Path(path).is_file()]
    if missing:
        fail(args.top, f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

    # SESSIONS
    # Setup is judged at the slow corner only, hold at every corner.
    sessions = []
    for mode in modes:
        for kit_corner, name in corners.items():
            folder = work / f"{mode}_{kit_corner}"
            folder.mkdir(exist_ok=True)
            block_list = " ".join(f"{{{pattern}}} {{{os.path.abspath(spef.format(corner=name))}}}"
                                  for pattern, spef in blocks)
            environment = dict(os.environ,
                               FLAT_REPORTS=str(folder),
                               FLAT_TOP=args.top, FLAT_SETUP="1" if kit_corner == "SS" else "0",
                               FLAT_LIBERTY=" ".join(str(path) for path in libraries(kit_corner)),
                               FLAT_NETLISTS=" ".join(os.path.abspath(path) for path in args.netlist),
                               FLAT_SPEF=os.path.abspath(args.spef.format(corner=name)),
                               FLAT_BLOCKS=block_list,
                               FLAT_SDC=" ".join(os.path.abspath(path) for path in args.sdc),
                               SIGNOFF_MODE=mode, SIGNOFF_CORNER=kit_corner, TFE_SDC_MODE=mode,
                               SIGNOFF_ROLE="slow" if kit_corner == "SS" else "fast")
            sessions.append({"mode": mode, "corner": kit_corner, "folder": folder, "environment": environment})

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

    # TABLE
    problems = []
    notes = set()
    worst = {}
    print(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
          f" {'timed flops':>16} {'untimed':>8} {'unclocked':>9}  (slack in ns)")
    for session in sessions:
        label = f"{session['mode']} {session['corner']}"
        log = (session["folder"] / "sta.log").read_text()
        error = re.search(r"^FLAT ERROR (.*)$", log, re.M)
        results = {check: (float(wns), float(tns))
                   for check, wns, tns in re.findall(r"^FLAT (setup|hold) (\S+) (\S+)$", log, re.M)}
        untimed = re.findall(r"^FLAT (setup|hold) none$", log, re.M)
        annotation = re.search(r"^FLAT annotation (\d+) (\d+) (\d+)$", log, re.M)
        wanted = ["setup", "hold"] if session["corner"] == "SS" else ["hold"]
        held = re.search(r"^FLAT shift scan enables held (\d+)$", log, re.M)
        released = re.search(r"^FLAT bist run registers set free (\d+)$", log, re.M)
        coverage = {kind: [int(figure) for figure in figures] for kind, *figures in
                    re.findall(r"^FLAT timed (flops|macros) (\d+) of (\d+) pins (\d+) of (\d+)$", log, re.M)}
        listed = {}
        for group, kind, count, names in re.findall(
                r"^FLAT (untimed clocked|constant data|unclocked) (flops|macros) (\d+) ?(.*)$", log, re.M):
            listed.setdefault(group, {})[kind] = (int(count), names.split())
        untimed_registers = listed.get("untimed clocked", {})
        unclocked_registers = listed.get("unclocked", {})

        if error:
            problems.append(f"{label}: {error.group(1)}")
        elif session["process"].returncode != 0 or not annotation:
            problems.append(f"{label}: sta stopped, see {session['folder']}/sta.log")
        else:
            if int(annotation.group(1)) or int(annotation.group(2)):
                problems.append(f"{label}: {annotation.group(1)} drivers without parasitics, "
                                f"{annotation.group(2)} partly without")
            if int(annotation.group(3)):
                notes.add(f"{annotation.group(3)} drivers without load and without parasitics left out")
            for check in untimed:
                problems.append(f"{label}: no {check} path timed")
            for check in wanted:
                if check not in results and check not in untimed:
                    problems.append(f"{label}: no {check} result")

            # A register with a clock and no timed data input is a hole in the sign-off, and so is one that no
            # clock reaches, since every register runs on its clock in each sign-off mode.
            if session["mode"] == "shift" and not held:
                problems.append(f"{label}: no count of the scan enables held in shift")
            elif held:
                notes.add(f"shift: scan_en held at {held.group(1)} scan flops' SE pins, not at the port")
            if session["mode"] == "bist" and not (released and int(released.group(1))):
                problems.append(f"{label}: no bist_run register set free in bist")
            elif released:
                notes.add(f"bist: {released.group(1)} bist_run registers set free, so the BIST gates pass the clock "
                          f"and both sides of each collar's mux are timed")
            for kind in ("flops", "macros"):
                if kind not in coverage or any(kind not in listed.get(group, {}) for group in
                                               ("untimed clocked", "constant data", "unclocked")):
                    problems.append(f"{label}: no coverage count of the {kind}")
                    continue
                count, names = listed["constant data"][kind]
                if count:
                    notes.add(f"{session['mode']}: {kind} with constant data inputs only, {named(count, names)}")
                count, names = untimed_registers[kind]
                if count:
                    problems.append(f"{label}: {kind} with a clock and no timed data input, {named(count, names)}")
                count, names = unclocked_registers[kind]
                if count:
                    problems.append(f"{label}: {kind} that no clock reaches, {named(count, names)}")
            if "flops" in coverage and coverage["flops"][1] == 0:
                problems.append(f"{label}: no flops found")
        cells = []
        for check in ("setup", "hold"):
            wns, tns = results.get(check, (None, None))
            cells += [f"{wns:>10.4f}" if wns is not None else f"{'-':>10}",
                      f"{tns:>10.4f}" if tns is not None else f"{'-':>10}"]
            if wns is not None and check in wanted:
                if wns < 0:
                    problems.append(f"{label}: {check} WNS {wns:.4f} ns, TNS {tns:.4f} ns")
                if check not in worst or wns < worst[check][0]:
                    worst[check] = (wns, label)
        if "flops" in coverage:
            cells.append(f"{coverage['flops'][0]:>6} of {coverage['flops'][1]:<6}")
        else:
            cells.append(f"{'-':>16}")
        for counts, width in ((untimed_registers, 8), (unclocked_registers, 9)):
            cells.append(f"{counts['flops'][0]:>{width}}" if "flops" in counts else f"{'-':>{width}}")
        print(f"  {session['mode']:<6} {session['corner']:<6} {' '.join(cells)}")

    for note in sorted(notes):
        print(f"  note: {note}")
    summary = ", ".join(f"worst {check} {wns:.4f} ns ({label})" for check, (wns, label) in worst.items())
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(args.top, f"{len(problems)} problems in {len(sessions)} sessions" + (f"; {summary}" if summary else ""))
    print(f"flat_timing PASS {args.top}: {len(sessions)} sessions, {summary}")


if __name__ == "__main__":
    main()
