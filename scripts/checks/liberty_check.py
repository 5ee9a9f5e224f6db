#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "liberty_check.tcl"
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Port groups of the cluster interface, each with its inputs and its outputs
GROUPS = {"quad_": ["quad_*"], "l1_": ["l1_*"], "filt_": ["filt_*"], "apb_": ["apb_*"],
          "scan": ["scan_in*", "scan_out*"]}

# The tester drives the cluster's scan_in and samples its scan_out only in shift, so its constraints time
# neither for setup in the functional modes.
UNTIMED = ["func:scan:setup", "func:scan:max", "bist:scan:setup", "bist:scan:max"]

FIGURES = {"input": ["setup", "hold"], "output": ["max", "min"]}
NAMES = {"setup": "setup", "hold": "hold", "max": "clock-to-output max", "min": "clock-to-output min"}
WORST = {"setup": max, "hold": max, "max": max, "min": min}


def fail(message):
    print(f"liberty_check FAIL: {message}")
    sys.exit(1)


# VIEW WRAPPER
# The view's cell is placed once in a module with the same ports, so that the constraints find every port
# by its name and the STA drives and loads the cell as it does the netlist.
def read_view(path):
    text = Path(path).read_text()
    library = re.search(r'^library \(\s*"?([\w.]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell \(\s*"?(\w+)"?\s*\)', text, re.M)
    if not library or len(cells) != 1:
        fail(f"{path}: expected one library with one cell")
    types = {name: (int(first), int(last)) for name, first, last in
             re.findall(r'type \(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    buses = []
    for name, bus_type, direction in re.findall(
            r'bus\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type : "?(\w+)"?;\s*direction : (\w+);', text):
        if bus_type not in types:
            fail(f"{path}: bus {name} has the undeclared type {bus_type}")
        buses.append((name, direction, types[bus_type]))
    scalars = []
    bus_names = {name for name, _, _ in buses}
    for name, direction in re.findall(r'pin\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction : (\w+);', text):
        if "[" not in name:
            scalars.append((name, direction))
        elif name.split("[")[0] not in bus_names:
            fail(f"{path}: pin {name} belongs to no bus")
    return {"library": library.group(1), "cell": cells[0], "buses": buses, "scalars": scalars}


# Setup and hold of every input, from the tables of its timing groups
def read_checks(path):
    checks = {}
    pin = related = kind = table = None
    for line in Path(path).read_text().splitlines():
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = found.group(1)
        elif re.match(r"\s*timing\(\)", line):
            related = kind = None
        elif found := re.search(r'related_pin : "([^"]+)"', line):
            related = found.group(1)
        elif found := re.search(r"timing_type : (\w+);", line):
            kind = found.group(1)
        elif found := re.match(r"\s*(\w+)\((?:scalar|template_\d+)\)", line):
            table = found.group(1)
        elif kind and kind.startswith(("setup", "hold")) and (found := re.match(r'\s*values\("([^"]*)"\)', line)):
            checks[(pin, related, kind, table)] = [float(value) for value in found.group(1).split(",")]
    return checks


def write_wrapper(view, path):
    names = [name for name, _ in view["scalars"]] + [name for name, _, _ in view["buses"]]
    lines = [f"module {view['cell']}_view ({', '.join(names)});"]
    for name, direction in view["scalars"]:
        lines.append(f" {direction} {name};")
    for name, direction, (first, last) in view["buses"]:
        lines.append(f" {direction} [{first}:{last}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f" {view['cell']} u_view ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Each session is reaped with wait4, which gives its own run time and peak memory.
def run_sessions(sessions, jobs, timeout):
    waiting = list(sessions)
    running = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            session = waiting.pop(0)
            with open(session["folder"] / "sta.log", "w") as log:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], stdout=log,
                                           stderr=subprocess.STDOUT, env=session["environment"],
                                           cwd=session["folder"])
            session["start"] = time.time()
            running[process.pid] = session
        time.sleep(1)
        for pid, session in list(running.items()):
            finished, status, usage = os.wait4(pid, os.WNOHANG)
            if finished:
                session["returncode"] = os.waitstatus_to_exitcode(status)
                session["seconds"] = time.time() - session["start"]
                session["megabytes"] = usage.ru_maxrss / 1024
                del running[pid]
            elif time.time() - session["start"] > timeout:
                os.kill(pid, 9)
                session["timed_out"] = True


def read_session(session, problems):
    label = session["label"]
    log = (session["folder"] / "sta.log").read_text()
    error = re.search(r"^CHECK ERROR (.*)$", log, re.M)
    if session.get("timed_out"):
        problems.append(f"{label}: timed out, see {session['folder']}/sta.log")
        return None
    if error:
        problems.append(f"{label}: {error.group(1)}")
        return None
    ending = re.search(r"^CHECK end (\d+) ports$", log, re.M)
    if session["returncode"] != 0 or not ending:
        problems.append(f"{label}: sta stopped, see {session['folder']}/sta.log")
        return None
    ports = dict(re.findall(r"^CHECK port (\S+) (\w+)$", log, re.M))
    figures = {}
    lines = (session["folder"] / "figures.txt").read_text().splitlines()
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[2] not in NAMES or fields[3] not in ("rise", "fall"):
            problems.append(f"{label}: unparsed figure line '{line}'")
            return None
        port, clock, figure, edge, value = fields
        figures[(port, figure, edge)] = None if value == "none" else float(value)
    if len({line.split()[0] for line in lines}) != int(ending.group(1)):
        problems.append(f"{label}: figures of {ending.group(1)} ports expected")
        return None
    return {"ports": ports, "figures": figures}


def group_of(port, groups):
    base = port.split("[")[0]
    for name, patterns in groups.items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of each level, top first")
    parser.add_argument("--spef", required=True, help="top SPEF; {corner} stands for slow, typical or fast")
    parser.add_argument("--block", action="append", default=[], help="INSTANCES=SPEF, instances as a pattern")
    parser.add_argument("--sdc", required=True, help="the constraints as committed")
    parser.add_argument("--view", action="append", required=True,
                        help="MODE=LIBERTY, the late timing view of one mode, with {corner}; the early view is "
                             "the file of the same name ending in _min.lib")
    parser.add_argument("--corner", action="append", default=[], help="default: slow typical fast")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PATTERN[,PATTERN], default: the cluster's port groups")
    parser.add_argument("--untimed", action="append", default=[],
                        help="MODE:GROUP:FIGURE that the constraints leave untimed, or none; default: the cluster's")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600.0, help="s for each session")
    parser.add_argument("--work", default="build/checks/liberty")
    args = parser.parse_args()
    corners = args.corner or list(KIT_CORNERS)
    unknown = [corner for corner in corners if corner not in KIT_CORNERS]
    if unknown:
        fail(f"unknown corner {unknown[0]}")
    views = dict(entry.split("=", 1) for entry in args.view)
    groups = {name: patterns.split(",") for name, patterns in (entry.split("=", 1) for entry in args.group)} \
        if args.group else GROUPS
    blocks = [entry.split("=", 1) for entry in args.block]
    untimed_figures = {}
    for entry in [] if args.untimed == ["none"] else args.untimed or UNTIMED:
        mode, group, figure = entry.split(":")
        if not args.untimed and group not in groups:
            continue
        if group not in groups or figure not in NAMES:
            fail(f"--untimed {entry}: unknown group or figure")
        untimed_figures.setdefault(mode, {}).setdefault(group, set()).add(figure)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    # Each mode and corner is timed twice: on the netlist with its parasitics, and on the view's wrapper.
    sessions = []
    for mode, pattern in views.items():
        for corner in corners:
            view_path = pattern.format(corner=corner)
            min_path = re.sub(r"\.lib$", "_min.lib", view_path)
            spef = args.spef.format(corner=corner)
            needed = args.netlist + [args.sdc, spef, view_path, min_path]
            needed += [path.format(corner=corner) for _, path in blocks]
            missing = [path for path in needed if not Path(path).is_file()]
            if missing:
                fail(f"missing input {missing[0]}")
            view = read_view(view_path)
            for path in (view_path, min_path):
                named = read_view(path)
                if named["cell"] != args.top:
                    fail(f"{path}: cell {named['cell']}, expected {args.top}")
                if named["library"] != Path(path).stem:
                    fail(f"{path}: library {named['library']}, expected {Path(path).stem}")

            # The wrapper takes setup from the late view and hold from the early one, so both views must hold the
            # same setup and hold arcs for either to be checked in full.
            late, early = read_checks(view_path), read_checks(min_path)
            if not late:
                fail(f"{view_path}: no setup or hold arc")
            for key in sorted(set(late) | set(early), key=str):
                if key not in late or key not in early or \
                        max(abs(a - b) for a, b in zip(late[key], early[key])) > 1e-4:
                    fail(f"{view_path} and {Path(min_path).name} differ on the {key[2]} {key[3]} of {key[0]}")
            for side in ("netlist", "view"):
                folder = work / f"{mode}_{corner}_{side}"
                folder.mkdir(exist_ok=True)
                environment = dict(os.environ, CHECK_KIT_CORNER=KIT_CORNERS[corner],
                                   CHECK_SDC=os.path.abspath(args.sdc), CHECK_FIGURES=str(folder / "figures.txt"),
                                   TFE_SDC_MODE=mode)
                environment.pop("SIGNOFF_MODE", None)
                if side == "netlist":
                    block_list = " ".join(f"{{{instances}}} {{{os.path.abspath(path.format(corner=corner))}}}"
                                          for instances, path in blocks)
                    environment.update(CHECK_TOP=args.top, CHECK_VIEWS="",
                                       CHECK_NETLISTS=" ".join(os.path.abspath(path) for path in args.netlist),
                                       CHECK_SPEF=os.path.abspath(spef), CHECK_BLOCKS=block_list)
                else:
                    write_wrapper(view, folder / "wrapper.v")
                    environment.update(CHECK_TOP=f"{args.top}_view",
                                       CHECK_VIEWS=f"max {os.path.abspath(view_path)} min {os.path.abspath(min_path)}",
                                       CHECK_NETLISTS=str(folder / "wrapper.v"), CHECK_SPEF="", CHECK_BLOCKS="")
                sessions.append({"mode": mode, "corner": corner, "side": side, "folder": folder,
                                 "label": f"{mode} {corner} {side}", "environment": environment})
    run_sessions(sessions, args.jobs, args.timeout)

    # READINGS
    problems = []
    readings = {}
    for session in sessions:
        reading = read_session(session, problems)
        if reading:
            readings[(session["mode"], session["corner"], session["side"])] = reading

    # COMPARISON
    # A port can be untimed in a mode (a functional input while scan_en holds every flop on its shift input),
    # but then on both sides, and every group must have a port timed for each of its figures.
    print("liberty_check: port delays 0 against the clock port's edge; derates and clock uncertainty are left "
          "out on both sides")
    print(f"  {'group':<10} {'corner':<8} {'mode':<6} {'figure':<20} {'timed':>9} {'view':>9} {'netlist':>9} "
          f"{'difference':>10}  (ps, worst port; difference is the largest per port)")
    largest = 0.0
    compared = 0
    for mode in views:
        for corner in corners:
            netlist = readings.get((mode, corner, "netlist"))
            view = readings.get((mode, corner, "view"))
            if not netlist or not view:
                continue
            label = f"{mode} {corner}"
            for port in sorted(set(netlist["ports"]) - set(view["ports"])):
                problems.append(f"{label}: port {port} missing from the view")
            for port in sorted(set(view["ports"]) - set(netlist["ports"])):
                problems.append(f"{label}: port {port} missing from the netlist")
            for group in groups:
                for direction in ("input", "output"):
                    ports = sorted(port for port, way in netlist["ports"].items()
                                   if way == direction and group_of(port, groups) == group)
                    row = f"{group + ' ' + direction[:-3]:<10} {corner:<8} {mode:<6}"
                    if not ports:
                        problems.append(f"{label}: no {direction} port in group {group}")
                        continue
                    for figure in FIGURES[direction]:
                        untimed = figure in untimed_figures.get(mode, {}).get(group, set())
                        pairs = []
                        timed = set()
                        for port in ports:
                            for edge in ("rise", "fall"):
                                key = (port, figure, edge)
                                values = [side["figures"].get(key, "absent") for side in (view, netlist)]
                                if "absent" in values:
                                    problems.append(f"{label}: {port} {edge} {NAMES[figure]} not reported by "
                                                    f"the {'view' if values[0] == 'absent' else 'netlist'}")
                                elif values.count(None) == 1:
                                    side = "view" if values[0] is None else "netlist"
                                    problems.append(f"{label}: {port} {edge} {NAMES[figure]} not timed on the "
                                                    f"{side} alone")
                                elif None not in values:
                                    pairs.append((port, edge, values[0], values[1]))
                                    timed.add(port)
                        count = f"{len(timed)}/{len(ports)}"
                        if untimed:
                            if pairs:
                                problems.append(f"{label}: {group} {NAMES[figure]} timed in {mode}")
                            print(f"  {row} {NAMES[figure]:<20} {count:>9} {'untimed':>9} {'untimed':>9} {'-':>10}")
                            continue
                        if not pairs:
                            problems.append(f"{label}: no {group} {direction} timed for {NAMES[figure]}")
                            print(f"  {row} {NAMES[figure]:<20} {count:>9} {'-':>9} {'-':>9} {'-':>10}")
                            continue
                        worst_view = WORST[figure](pair[2] for pair in pairs)
                        worst_netlist = WORST[figure](pair[3] for pair in pairs)
                        port, edge, in_view, in_netlist = max(pairs, key=lambda pair: abs(pair[2] - pair[3]))
                        difference = in_view - in_netlist
                        largest = max(largest, abs(difference))
                        compared += len(pairs)
                        print(f"  {row} {NAMES[figure]:<20} {count:>9} {worst_view:>9.2f} {worst_netlist:>9.2f} "
                              f"{difference:>+10.2f}")
                        for port, edge, in_view, in_netlist in pairs:
                            if abs(in_view - in_netlist) > args.tolerance:
                                problems.append(f"{label}: {port} {edge} {NAMES[figure]} {in_view:.2f} ps in the "
                                                f"view, {in_netlist:.2f} ps on the netlist")

    print(f"  {'session':<24} {'time (s)':>9} {'memory (MB)':>12}")
    for session in sessions:
        if session.get("seconds") is not None:
            print(f"  {session['label']:<24} {session['seconds']:>9.0f} {session['megabytes']:>12.0f}")
    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  ... and {len(problems) - 40} more")
        fail(f"{len(problems)} problems; largest difference {largest:.2f} ps (at most {args.tolerance} ps)")
    print(f"liberty_check PASS: {compared} figures in {len(views)} modes and {len(corners)} corners, largest "
          f"difference {largest:.2f} ps (at most {args.tolerance} ps)")


if __name__ == "__main__":
    main()
