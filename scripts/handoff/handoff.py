#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "bist", "shift"]
MACRO_CELLS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]
MACRO_NAMES = {"MACRO_MAP_EYE0": "rate map, eye 0", "MACRO_MAP_EYE1": "rate map, eye 1",
               "MACRO_DESCRIPTOR": "descriptor table", "MACRO_FIFO_BANK0": "latency FIFO bank 0",
               "MACRO_FIFO_BANK1": "latency FIFO bank 1"}


def fail(message):
    print(f"handoff FAIL: {message}")
    sys.exit(1)


def shown(path):
    return os.path.relpath(path, ROOT) if str(path).startswith(str(ROOT)) else str(path)


def run_sessions(sessions, jobs):
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs:
            session = waiting.pop(0)
            log = open(session["log"], "w")
            session["process"] = subprocess.Popen(session["command"], stdout=log, stderr=subprocess.STDOUT,
                                                  env=dict(os.environ, **session["environment"]))
            running.append(session)
        time.sleep(1)
        running = [session for session in running if session["process"].poll() is None]
    for session in sessions:
        if session["process"].returncode != 0:
            fail(f"{session['name']} stopped, see {session['log']}")


# SCAN RECORDS
# One line a chain: chain, port, length, inversions, clock, then the flops from scan_in to scan_out, with the
# brackets of the names escaped for Tcl.
def read_scan_record(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        flops = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[5:]]
        if len(flops) != int(fields[2]):
            fail(f"{path}: chain {fields[0]} lists {len(flops)} flops against a length of {fields[2]}")
        chains.append({"port": int(fields[1]), "clock": fields[4], "length": len(flops),
                       "inverting": int(fields[3]) % 2 == 1, "flops": flops})
    return sorted(chains, key=lambda chain: chain["port"])


def chain_entry(port, chain, prefix=""):
    return {"chain": port, "scan_in": f"scan_in[{port}]", "scan_out": f"scan_out[{port}]",
            "clock": chain["clock"], "length": chain["length"], "inverting": chain["inverting"],
            "first_flop": prefix + chain["flops"][0], "last_flop": prefix + chain["flops"][-1]}


# RTL FACTS
def rtl_constants():
    text = (ROOT / "rtl/common/tfe_pkg.sv").read_text()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


# Each slice instance of the cluster with the base index of its scan ports and of its BIST fail bits.
def slice_instances(constants):
    text = (ROOT / "rtl/spine/tfe_cluster.sv").read_text()
    instances = []
    for name, body in re.findall(r"tfe_slice (u_slice\d+) \((.*?)\);", text, re.S):
        scan = re.search(r"\.scan_in\s*\(scan_in\[SLICE_SCAN_CHAINS\*(\d+) \+:", body)
        fails = re.search(r"\.bist_fail\s*\(slice_bist_fail\[MACROS_PER_SLICE\*(\d+) \+:", body)
        if not scan or not fails:
            fail(f"tfe_cluster.sv: no scan_in or bist_fail connection found for {name}")
        instances.append({"instance": name,
                          "first_chain": int(scan.group(1)) * constants["SLICE_SCAN_CHAINS"],
                          "first_fail_bit": int(fails.group(1)) * constants["MACROS_PER_SLICE"]})
    if len(instances) != constants["SLICES"]:
        fail(f"tfe_cluster.sv: {len(instances)} slice instances, expected {constants['SLICES']}")
    return instances


# The collar that raises each fail bit of the slice, and the macro inside it in the final netlist.
def slice_collars(constants, slice_netlist):
    text = (ROOT / "rtl/slice/tfe_slice.sv").read_text()
    macros = re.findall(rf"^\s*({'|'.join(MACRO_CELLS)})\s+\\(\S+)\s", Path(slice_netlist).read_text(), re.M)
    collars = []
    for name, body in re.findall(r"sram_collar #\(.*?\) (u_collar_\w+) \((.*?)\);", text, re.S):
        bit = re.search(r"\.bist_fail\s*\(collar_fail\[(MACRO_\w+)\]\)", body)
        if not bit:
            fail(f"tfe_slice.sv: no fail bit found for {name}")
        inside = [(cell, instance) for cell, instance in macros if instance.startswith(name + ".")]
        if len(inside) != 1:
            fail(f"{slice_netlist}: {len(inside)} macros found under {name}")
        collars.append({"macro_index": constants[bit.group(1)], "macro": MACRO_NAMES[bit.group(1)],
                        "cell": inside[0][0], "collar": name, "macro_instance": inside[0][1]})
    if len(collars) != constants["MACROS_PER_SLICE"]:
        fail(f"tfe_slice.sv: {len(collars)} collars, expected {constants['MACROS_PER_SLICE']}")
    return sorted(collars, key=lambda collar: collar["macro_index"])


def register_addresses():
    text = (ROOT / "rtl/spine/apb_registers.sv").read_text()
    return {name: f"0x{int(value, 16):03X}"
            for name, value in re.findall(r"localparam logic \[11:0\] ADDRESS_(\w+) = 12'h(\w+);", text)}


def bench_bist_cycles():
    with open(ROOT / "runs/signoff.csv") as table:
        for row in csv.DictReader(table):
            if row["name"] == "cluster" and row["figure"] == "bench_bist_cycles":
                return int(float(row["value"]))
    fail("runs/signoff.csv holds no bench_bist_cycles figure of the cluster")


def drain_cycles():
    found = re.search(r"DRAIN_CYCLES = 3'd(\d+);", (ROOT / "rtl/slice/bist_controller.sv").read_text())
    if not found:
        fail("bist_controller.sv: no DRAIN_CYCLES")
    return int(found.group(1))


# TEST DESCRIPTION
def test_description(args, slice_netlist):
    constants = rtl_constants()
    slice_chains = read_scan_record(args.slice_scan)
    spine_chains = read_scan_record(args.cluster_scan)
    if [chain["port"] for chain in slice_chains] != list(range(constants["SLICE_SCAN_CHAINS"])):
        fail(f"{args.slice_scan}: chains do not cover scan ports 0 to {constants['SLICE_SCAN_CHAINS'] - 1}")
    instances = slice_instances(constants)
    collars = slice_collars(constants, slice_netlist)
    addresses = register_addresses()

    cluster_chains = []
    for instance in instances:
        for index, chain in enumerate(slice_chains):
            entry = chain_entry(instance["first_chain"] + index, chain, instance["instance"] + "/")
            entry.update({"instance": instance["instance"], "slice_chain": index})
            cluster_chains.append(entry)
    for chain in spine_chains:
        entry = chain_entry(chain["port"], chain)
        entry.update({"instance": None, "flops": chain["flops"]})
        cluster_chains.append(entry)
    cluster_chains.sort(key=lambda entry: entry["chain"])
    ports = constants["SLICES"] * constants["SLICE_SCAN_CHAINS"] + constants["SPINE_CLK_CHAINS"] \
        + constants["SPINE_PCLK_CHAINS"]
    if [entry["chain"] for entry in cluster_chains] != list(range(ports)):
        fail("the slice and spine chains do not cover the cluster's scan ports once each")

    fail_bits = []
    for instance in instances:
        for collar in collars:
            path = instance["instance"] + "/"
            fail_bits.append({"bit": instance["first_fail_bit"] + collar["macro_index"],
                              "slice": instance["instance"], "macro_index": collar["macro_index"],
                              "macro": collar["macro"], "cell": collar["cell"], "collar": path + collar["collar"],
                              "macro_instance": path + collar["macro_instance"]})
    fail_bits.sort(key=lambda entry: entry["bit"])

    # March C- on the longest macro: ten operations a word, then the start cycle and the drain of the
    # comparators before bist_done.
    elements = [{"order": "up", "operations": ["w0"]}, {"order": "up", "operations": ["r0", "w1"]},
                {"order": "up", "operations": ["r1", "w0"]}, {"order": "down", "operations": ["r0", "w1"]},
                {"order": "down", "operations": ["r1", "w0"]}, {"order": "up", "operations": ["r0"]}]
    words = {"fakeram7_128x64": constants["MAP_WORDS"], "fakeram7_64x256": constants["DESC_WORDS"],
             "fakeregfile_128x64": constants["FIFO_WORDS"]}
    operations = sum(len(element["operations"]) for element in elements) * max(words.values())

    return {
        "design": "tfe_cluster",
        "hierarchy_divider": "/",
        "databases": {"slice": shown(args.slice_results / "6_final.odb"),
                      "cluster": shown(args.cluster_results / "6_final.odb")},
        "scan_cell": {"cells": "SDFHx*_ASAP7_75t_*", "shift_input": "SI", "shift_enable": "SE", "output": "QN",
                      "note": "every stage inverts, so a chain of odd length returns its pattern inverted"},
        "shift": {
            "inputs": {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1},
            "clocks": {"clk": {"period_ns": 4.0, "frequency_mhz": 250.0},
                       "pclk": {"period_ns": 4.0, "frequency_mhz": 250.0}},
            "edge": "rising",
            "port_budget_ns": {"scan_in": 1.0, "scan_out": 1.0},
        },
        "capture": {
            "inputs": {"scan_en": 0, "test_mode": 1},
            "clocks": "clk or pclk alone in each capture, because hold is not timed between them",
            "reset_synchronizers": "bypassed by test_mode, so rst_n and presetn reach the flops directly",
            "clock_gates": "follow their functional enables, since scan_en is their test enable",
            "not_on_chains": ["u_reset_sync_core.stage[0]", "u_reset_sync_core.stage[1]",
                              "u_reset_sync_core.stage[2]", "u_reset_sync_core.stage[3]",
                              "u_reset_sync_apb.stage[0]", "u_reset_sync_apb.stage[1]"],
            "macros": "not on the chains; their read data is not set by shifting",
        },
        "slice": {
            "top": "tfe_slice",
            "shared_by": [instance["instance"] for instance in instances],
            "chains": [dict(chain_entry(chain["port"], chain), flops=chain["flops"]) for chain in slice_chains],
        },
        "cluster": {
            "top": "tfe_cluster",
            "slice_instances": [{"instance": instance["instance"],
                                 "chains": [instance["first_chain"],
                                            instance["first_chain"] + constants["SLICE_SCAN_CHAINS"] - 1]}
                                for instance in instances],
            "chains": cluster_chains,
        },
        "bist": {
            "algorithm": "March C-",
            "elements": elements,
            "data": ["all zero", "all one"],
            "words": words,
            "operations_per_macro_run": operations,
            "slice_run_cycles": 1 + operations + drain_cycles(),
            "bench_cycles_start_to_status": bench_bist_cycles(),
            "limit_cycles": 12000,
            "registers": {
                "STATUS": {"address": addresses["STATUS"],
                           "fields": {"core_reset": 0, "bist_busy": 1, "bist_done": 2, "bist_aborted": 3,
                                      "tables_valid": [8, 19]}},
                "BIST_CTRL": {"address": addresses["BIST_CTRL"], "fields": {"start": 0}},
                "BIST_FAIL": {"address": addresses["BIST_FAIL"], "fields": {"fail": [0, 19]}},
            },
            "sequence": [
                {"step": "poll", "register": "STATUS", "field": "core_reset", "until": 0},
                {"step": "write", "register": "BIST_CTRL", "value": "0x00000001"},
                {"step": "poll", "register": "STATUS", "field": "bist_done", "until": 1},
                {"step": "read", "register": "BIST_FAIL", "expect": "0x00000000"},
            ],
            "fail_bits": fail_bits,
        },
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-results", type=Path, required=True)
    parser.add_argument("--slice-views", type=Path, required=True)
    parser.add_argument("--slice-scan", type=Path, required=True)
    parser.add_argument("--cluster-results", type=Path, required=True)
    parser.add_argument("--cluster-scan", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    for name in ("slice_results", "slice_views", "slice_scan", "cluster_results", "cluster_scan", "out"):
        setattr(args, name, Path(os.path.abspath(getattr(args, name))))

    # INPUTS
    copies = {"tfe_slice.lef": args.slice_views / "tfe_slice.lef",
              "tfe_slice.gds": args.slice_views / "tfe_slice.gds",
              "tfe_slice.v": args.slice_results / "6_final.v",
              "tfe_cluster.gds": args.cluster_results / "6_final.gds",
              "tfe_cluster.v": args.cluster_results / "6_final.v"}
    for corner in CORNERS:
        for view in (f"tfe_slice_{corner}", f"tfe_slice_shift_{corner}"):
            copies[f"{view}.lib"] = args.slice_views / f"{view}.lib"
            copies[f"{view}_min.lib"] = args.slice_views / f"{view}_min.lib"
        copies[f"tfe_slice_{corner}.spef"] = args.slice_views / f"tfe_slice_{corner}.spef"
    slice_odb = args.slice_results / "6_final.odb"
    cluster_odb = args.cluster_results / "6_final.odb"
    needed = list(copies.values()) + [slice_odb, cluster_odb, args.slice_scan, args.cluster_scan]
    missing = [path for path in needed if not path.is_file()]
    if missing:
        fail(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

    # The slice's views are written by make -C flow slice-views, so they must not be older than its database.
    stale = [path for path in copies.values()
             if path.parent == args.slice_views and path.stat().st_mtime < slice_odb.stat().st_mtime]
    if stale:
        fail(f"{stale[0]} is older than {slice_odb}; run make -C flow slice-views")

    # The flow keeps one scan record per level, so a later build of another cluster variant overwrites it.
    for record, odb in ((args.slice_scan, slice_odb), (args.cluster_scan, cluster_odb)):
        if record.stat().st_mtime > odb.stat().st_mtime:
            fail(f"{record} is newer than {odb}, so it comes from a later build")

    # The views are built in a folder of their own and replace the old hand-off only when all are written.
    out = args.out
    work = out.with_name(out.name + ".partial")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    logs = work / "logs"
    logs.mkdir()

    # COPIES
    for name, source in copies.items():
        shutil.copy2(source, work / name)
    print(f"handoff: {len(copies)} views copied")

    # CLUSTER ABSTRACT AND PARASITICS
    run_sessions([{"name": "cluster views", "log": logs / "cluster_views.log",
                   "command": ["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                               str(HERE / "cluster_views.tcl")],
                   "environment": {"HANDOFF_ODB": str(cluster_odb), "HANDOFF_DIR": str(work)}}], 1)
    print("handoff: cluster LEF and SPEF written")

    # RESERVED M6 TRACKS
    # Both abstracts block M6 wherever the slice's bloated abstract does, reserved tracks included. The
    # obstructions are cut so that every reserved track is open over the whole macro, with each other track
    # covered by a strip of its own.
    # The abstracts as written, as release 1.0 handed them over, are kept among the logs for the check.
    for lef in ("tfe_slice.lef", "tfe_cluster.lef"):
        shutil.copy2(work / lef, logs / lef.replace(".lef", "_blocked.lef"))
        opened = subprocess.run([sys.executable, str(HERE / "open_tracks.py"), str(work / lef), "--out", str(work / lef)],
                                capture_output=True, text=True)
        print(opened.stdout.strip())
        if opened.returncode != 0:
            fail(f"{lef}: the reserved tracks were not opened: {opened.stderr.strip() or opened.stdout.strip()}")

    # CONSTRAINTS
    # One file for each level, mode and corner: the budgets' reference register is the one nearest the mean
    # clock arrival of that corner, which is not the same register at every corner.
    levels = {"tfe_slice": {"netlists": [work / "tfe_slice.v"], "spef": "tfe_slice_{corner}.spef", "blocks": [],
                            "sdc": ROOT / "constraints/slice.sdc"},
              "tfe_cluster": {"netlists": [work / "tfe_cluster.v", work / "tfe_slice.v"],
                              "spef": "tfe_cluster_{corner}.spef", "blocks": [("u_slice?", "tfe_slice_{corner}.spef")],
                              "sdc": ROOT / "constraints/cluster.sdc"}}
    sessions = []
    for top, level in levels.items():
        for mode in MODES:
            for corner in CORNERS:
                name = f"{top}_{mode}_{corner}"
                blocks = " ".join(f"{{{pattern}}} {{{work / spef.format(corner=corner)}}}"
                                  for pattern, spef in level["blocks"])
                sessions.append({
                    "name": f"SDC {name}", "log": logs / f"{name}.log", "out": work / f"{name}.sdc",
                    "command": ["sta", "-no_init", "-no_splash", "-exit", str(HERE / "write_sdc.tcl")],
                    "environment": {"HANDOFF_CORNER": corner, "HANDOFF_TOP": top,
                                    "HANDOFF_NETLISTS": " ".join(str(path) for path in level["netlists"]),
                                    "HANDOFF_SPEF": str(work / level["spef"].format(corner=corner)),
                                    "HANDOFF_BLOCKS": blocks, "HANDOFF_SOURCE_SDC": str(level["sdc"]),
                                    "HANDOFF_OUT": str(work / f"{name}.sdc"),
                                    "SIGNOFF_MODE": mode, "TFE_SDC_MODE": mode,
                                    "SIGNOFF_CORNER": {"slow": "SS", "typical": "TT", "fast": "FF"}[corner],
                                    "SIGNOFF_ROLE": "slow" if corner == "slow" else "fast"}})
    run_sessions(sessions, args.jobs)
    for session in sessions:
        written = session["out"]
        if not written.is_file() or "create_clock" not in written.read_text():
            fail(f"{session['name']}: no constraints written, see {session['log']}")
        written.write_text("set_units -time ps -capacitance fF\n" + written.read_text())
    print(f"handoff: {len(sessions)} SDC files written")

    # TEST DESCRIPTION
    description = test_description(args, work / "tfe_slice.v")
    (work / "tfe_test.json").write_text(json.dumps(description, indent=1) + "\n")
    cluster = description["cluster"]["chains"]
    print(f"handoff: test description with {len(description['slice']['chains'])} slice chains, "
          f"{len(cluster)} cluster chains and {len(description['bist']['fail_bits'])} BIST fail bits")

    # MANIFEST
    sources = {name: shown(source) for name, source in copies.items()}
    sources["tfe_cluster.lef"] = shown(cluster_odb)
    sources["tfe_slice.lef"] += " (reserved M6 tracks opened)"
    sources.update({f"tfe_cluster_{corner}.spef": shown(cluster_odb) for corner in CORNERS})
    sources.update({session["out"].name: shown(Path(session["environment"]["HANDOFF_SOURCE_SDC"]))
                    for session in sessions})
    sources["tfe_test.json"] = f"{shown(args.slice_scan)} {shown(args.cluster_scan)}"
    (work / "manifest.json").write_text(json.dumps({"sources": sources}, indent=1) + "\n")

    # CLUSTER TIMING VIEWS
    # The chip times the cluster in func, which covers BIST as well because bist gives the same port arcs, and
    # in shift. Each session reads the cluster flat and writes the late view and its early companion.
    view_names = {"func": "tfe_cluster_{corner}", "shift": "tfe_cluster_shift_{corner}"}
    view_sessions = []
    for mode, pattern in view_names.items():
        for corner in CORNERS:
            name = pattern.format(corner=corner)
            view_sessions.append({
                "name": f"timing view {name}", "log": logs / f"liberty_{name}.log",
                "out": [work / f"{name}.lib", work / f"{name}_min.lib"],
                "inputs": [args.cluster_results / "6_final.v", args.slice_results / "6_final.v", cluster_odb,
                           args.slice_views / f"tfe_slice_{corner}.spef", ROOT / "constraints/cluster.sdc"],
                "command": ["sta", "-no_init", "-no_splash", "-exit", str(HERE / "exact_liberty.tcl")],
                "environment": {"HANDOFF_CORNER": corner, "HANDOFF_MODE": mode, "HANDOFF_TOP": "tfe_cluster",
                                "HANDOFF_NETLISTS": f"{work / 'tfe_cluster.v'} {work / 'tfe_slice.v'}",
                                "HANDOFF_SPEF": str(work / f"tfe_cluster_{corner}.spef"),
                                "HANDOFF_BLOCKS": f"{{u_slice?}} {{{work / f'tfe_slice_{corner}.spef'}}}",
                                "HANDOFF_SOURCE_SDC": str(ROOT / "constraints/cluster.sdc"),
                                "HANDOFF_OUT": str(work / f"{name}.lib"),
                                "HANDOFF_MIN_OUT": str(work / f"{name}_min.lib")}})
    run_sessions(view_sessions, args.jobs)
    for session in view_sessions:
        for written in session["out"]:
            if not written.is_file() or not re.search(r'^\s*cell \("tfe_cluster"\)', written.read_text(), re.M):
                fail(f"{session['name']}: no cell tfe_cluster in {written.name}, see {session['log']}")
            sources[written.name] = " ".join(shown(path) for path in session["inputs"])
    (work / "manifest.json").write_text(json.dumps({"sources": sources}, indent=1) + "\n")
    print(f"handoff: {2 * len(view_sessions)} cluster timing views written")

    if out.exists():
        shutil.rmtree(out)
    work.rename(out)
    print(f"handoff: {len(sources)} files in {shown(out)}")


if __name__ == "__main__":
    main()
