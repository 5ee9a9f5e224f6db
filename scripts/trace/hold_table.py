"""Tables of a hold-buffer trace (hold_trace.tcl, hold_modes.tcl) of the slice's repair stages.

python3 hold_table.py TRACE_DIR [STAGE ...]

For each stage it reads STAGE.tsv (the flow's view: endpoint, corner, slack before repair, the worst path's
start and end, and where its clock paths part), STAGE.tsv.buffers (each buffer and the pins it reaches) and
STAGE.MODE.CORNER.tsv (hold slack before repair in each sign-off mode and corner). It prints, per stage:
buffers and endpoints by the endpoint's class; which corner asked for them in the flow (slack under the
flow's 15 ps margin); whether any sign-off mode and corner misses hold at all before repair; and, for
register-to-register paths, where the launch and capture clock paths part. A missing file or an unparsed
line stops it with an error.
"""
import collections
import csv
import sys
from pathlib import Path

MARGIN = 15.0
MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")


def endpoint_class(row):
    start, end = row["startpoint"], row["path_end"]
    from_port = "/" not in start
    if "/" not in end:
        return "to output port"
    pin = end.rsplit("/", 1)[1]
    if ".u_macro/" in end:
        return "SRAM macro pin"
    if pin == "SI":
        return "shift: scan_in to first flop" if from_port else "shift: flop to flop (SI)"
    if pin in ("ENA", "SE") and "ICG" in row.get("master", ""):
        return "clock-gate enable"
    if pin == "D":
        return "data: input port to register" if from_port else "data: register to register (D)"
    return "other pin " + pin


def split_class(row):
    """Where the launch and capture clock paths part, for a path between two clocked pins."""
    if row.get("split") in (None, ""):
        return None
    common = int(row["common_depth"])
    launch, capture = int(row["launch_depth"]), int(row["capture_depth"])
    gated = (row["launch_gated"] == "1", row["capture_gated"] == "1")
    if common == launch == capture:
        return "same leaf net"
    if common == 0:
        where = "at the root"
    elif row.get("common_gated") == "1":
        where = "below their shared clock gate"
    else:
        where = "above the gates"
    kind = {(False, False): "both free-running", (True, True): "both gated",
            (True, False): "launch gated, capture free-running",
            (False, True): "launch free-running, capture gated"}[gated]
    return f"parted {where}, {kind}"


def load(directory, stage):
    rows = collections.defaultdict(dict)
    with open(directory / f"{stage}.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["corner"] not in CORNERS:
                raise SystemExit(f"{stage}.tsv: unparsed corner {row['corner']!r}")
            rows[row["endpoint"]][row["corner"]] = row
    buffers = {}
    with open(directory / f"{stage}.tsv.buffers") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise SystemExit(f"{stage}.tsv.buffers: unparsed line {line!r}")
            buffers[fields[0]] = (fields[1], fields[2:])
    modes = {}
    for mode in MODES:
        for corner in CORNERS:
            table = {}
            with open(directory / f"{stage}.{mode}.{corner}.tsv") as handle:
                for line in handle:
                    end, slack = line.rstrip("\n").split("\t")
                    table[end] = None if slack == "untimed" else float(slack)
            if set(table) != set(rows):
                raise SystemExit(f"{stage}.{mode}.{corner}.tsv: endpoints differ from {stage}.tsv")
            modes[(mode, corner)] = table
    return rows, buffers, modes


def flow_slack(row):
    return None if row["slack"] == "untimed" else float(row["slack"])


def report(directory, stage):
    rows, buffers, modes = load(directory, stage)
    classes = {end: endpoint_class(corners["slow"]) for end, corners in rows.items()}

    print(f"== {stage}: {len(buffers)} hold buffers in front of {len(rows)} pins")
    buffer_count = collections.Counter()
    for name, (master, ends) in buffers.items():
        kinds = {classes[end] for end in ends}
        buffer_count[kinds.pop() if len(kinds) == 1 else "shared by classes"] += 1

    table = collections.defaultdict(collections.Counter)
    for end, corners in rows.items():
        kind = classes[end]
        slow, fast = flow_slack(corners["slow"]), flow_slack(corners["fast"])
        entry = table[kind]
        entry["pins"] += 1
        under = [corner for corner, slack in (("slow", slow), ("fast", fast)) if slack is not None and slack < MARGIN]
        entry["asked: " + ("+".join(under) if under else "neither")] += 1
        misses = [f"{mode}/{corner}" for (mode, corner), values in modes.items()
                  if values[end] is not None and values[end] < 0]
        entry["sign-off miss" if misses else "within margin only"] += 1
        for mode in MODES:
            if any(modes[(mode, corner)][end] is not None and modes[(mode, corner)][end] < 0 for corner in CORNERS):
                entry["miss in " + mode] += 1
            if all(modes[(mode, corner)][end] is None for corner in CORNERS):
                entry["untimed in " + mode] += 1
    keys = sorted({key for entry in table.values() for key in entry if key != "pins"})
    print("class | buffers | pins | " + " | ".join(keys))
    for kind in sorted(table, key=lambda kind: -table[kind]["pins"]):
        entry = table[kind]
        print(f"{kind} | {buffer_count[kind]} | {entry['pins']} | " + " | ".join(str(entry[key]) for key in keys))
    if buffer_count["shared by classes"]:
        print(f"shared by classes | {buffer_count['shared by classes']} | | ")

    # Where the clock paths part, for the flop-to-flop paths, with the fast corner's skew
    splits = collections.defaultdict(list)
    for end, corners in rows.items():
        row = corners["fast"]
        where = split_class(row)
        if where is None or row["launch_ps"] in ("-", "") or row["capture_ps"] in ("-", ""):
            continue
        skew = float(row["capture_ps"]) - float(row["launch_ps"])
        splits[(classes[end], where)].append((skew, flow_slack(row)))
    print("class | clock paths | pins | median capture-late minus launch-early (ps, FF) | median flow slack (ps, FF)")
    for key in sorted(splits, key=lambda key: -len(splits[key])):
        values = sorted(splits[key])
        slacks = sorted(slack for _, slack in values if slack is not None)
        print(f"{key[0]} | {key[1]} | {len(values)} | {values[len(values) // 2][0]:.1f} | "
              f"{slacks[len(slacks) // 2] if slacks else '-'}")
    return table


def main():
    directory = Path(sys.argv[1])
    for stage in sys.argv[2:] or ("place", "cts", "grt"):
        report(directory, stage)


if __name__ == "__main__":
    main()
