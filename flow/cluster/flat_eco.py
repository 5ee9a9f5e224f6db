#!/usr/bin/env python3
"""Flat ECO on the routed cluster: threshold swaps for hold at the slice edges, for slew and, on the clock, for
setup (flat_eco.tcl).

The cluster's routed database is extracted and written as a netlist, then timed flat with the slice's routed
netlist and SPEF in every slice instance: hold at FF, slew and setup at SS, func mode. The swaps are written
to RESULTS/5_6_flat_eco_swaps.txt; the stage fails if hold or setup is left below zero.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
from flat_timing import libraries  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
EXTRACT = """
read_db {odb}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
set physical {{}}
foreach master [[ord::get_db] getLibs] {{
    foreach cell [$master getMasters] {{
        if {{[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]
             || [string match DECAP* [$cell getName]]}} {{
            lappend physical [$cell getName]
        }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def run_sta(role, work, environment):
    log = work / f"{role}.log"
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name("flat_eco.tcl"))],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=work, check=False)
    text = log.read_text()
    if "FLAT_ECO ERROR" in text or "FLAT_ECO swaps" not in text:
        sys.exit(f"flat_eco: the {role} session stopped, see {log}")
    for line in text.splitlines():
        if line.startswith("FLAT_ECO"):
            print(line)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the cluster's results folder")
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold-margin", type=float, default=0.003, help="ns")
    parser.add_argument("--slew-margin", type=float, default=0.04, help="share of the 320 ps limit")
    parser.add_argument("--setup-margin", type=float, default=0.002, help="ns, for the clock-skew rounds")
    parser.add_argument("--skew-rounds", type=int, default=6)
    parser.add_argument("--clock-slew", type=float, default=0.060, help="ns at TT, the clock pins' limit")
    parser.add_argument("--clock-slew-margin", type=float, default=0.01, help="share of the clock slew limit")
    args = parser.parse_args()

    results = Path(args.results).resolve()
    views = Path(args.slice_views).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # EXTRACTION
    spef = work / "cluster.spef"
    netlist = work / "cluster.v"
    script = work / "extract.tcl"
    script.write_text(EXTRACT.format(odb=results / "5_2_route.odb", rules=FLOW_HOME / "platforms/asap7/rcx_patterns.rules",
                                     spef=spef, netlist=netlist))
    with open(work / "extract.log", "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "8", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode or not spef.is_file() or not netlist.is_file():
        sys.exit(f"flat_eco: extraction failed, see {work / 'extract.log'}")

    hold_swaps = work / "hold_swaps.txt"
    swaps = work / "swaps.txt"
    base = dict(os.environ, FLAT_TOP="tfe_cluster",
                FLAT_NETLISTS=f"{netlist} {views / 'tfe_slice.v'}", FLAT_SPEF=str(spef),
                FLAT_SDC=str(ROOT / "constraints" / "cluster.sdc"), SIGNOFF_MODE="func", TFE_SDC_MODE="func",
                FLAT_ECO_HOLD_MARGIN=str(args.hold_margin), FLAT_ECO_SLEW_MARGIN=str(args.slew_margin))

    # HOLD AT FF
    fast = dict(base, FLAT_LIBERTY=" ".join(str(p) for p in libraries("FF")),
                FLAT_BLOCKS=f"{{u_slice?}} {{{views / 'tfe_slice_fast.spef'}}}",
                SIGNOFF_CORNER="FF", SIGNOFF_ROLE="fast", FLAT_ECO_ROLE="hold",
                FLAT_ECO_OUT=str(hold_swaps), FLAT_ECO_REPORT=str(work / "hold.rpt"))
    text = run_sta("hold", work, fast)
    hold = float(re.search(r"^FLAT_ECO hold after: (\S+)$", text, re.M).group(1))

    # SLEW AND SETUP AT SS
    slow = dict(base, FLAT_LIBERTY=" ".join(str(p) for p in libraries("SS")),
                FLAT_BLOCKS=f"{{u_slice?}} {{{views / 'tfe_slice_slow.spef'}}}",
                SIGNOFF_CORNER="SS", SIGNOFF_ROLE="slow", FLAT_ECO_ROLE="slew", FLAT_ECO_APPLY=str(hold_swaps),
                FLAT_ECO_OUT=str(swaps), FLAT_ECO_REPORT=str(work / "setup.rpt"))
    text = run_sta("slew", work, slow)
    setup = float(re.search(r"^FLAT_ECO setup after: (\S+)$", text, re.M).group(1))

    # CLOCK SLEW AT TT
    typical = dict(base, FLAT_LIBERTY=" ".join(str(p) for p in libraries("TT")),
                   FLAT_BLOCKS=f"{{u_slice?}} {{{views / 'tfe_slice_typical.spef'}}}",
                   SIGNOFF_CORNER="TT", SIGNOFF_ROLE="typical", FLAT_ECO_CLOCK_SLEW=str(args.clock_slew),
                   FLAT_ECO_CLOCK_SLEW_MARGIN=str(args.clock_slew_margin),
                   FLAT_ECO_OUT=str(work / "unused.txt"))
    run_sta("clock_slew", work, dict(typical, FLAT_ECO_ROLE="clock_slew", FLAT_ECO_APPLY=str(swaps),
                                     FLAT_ECO_OUT=str(swaps)))
    if swaps.read_text() != hold_swaps.read_text():
        text = run_sta("setup0", work, dict(slow, FLAT_ECO_ROLE="check_setup", FLAT_ECO_APPLY=str(swaps),
                                            FLAT_ECO_OUT=str(work / "unused.txt"),
                                            FLAT_ECO_REPORT=str(work / "setup.rpt")))
        setup = float(re.search(r"^FLAT_ECO setup after: (\S+)$", text, re.M).group(1))

    # SETUP BY CLOCK SKEW AT SS, THEN BOTH CORNERS AFRESH
    # Each round is a session of its own on the swaps so far, because slacks read after replace_cell in one
    # session can be stale. Hold at FF and setup at SS are then judged in fresh sessions on the whole list.
    for round_number in range(1, args.skew_rounds + 1):
        if setup >= args.setup_margin:
            break
        listed = work / f"skew_swaps_{round_number}.txt"
        text = run_sta(f"skew{round_number}", work, dict(slow, FLAT_ECO_ROLE="skew", FLAT_ECO_APPLY=str(swaps),
                                                          FLAT_ECO_OUT=str(listed),
                                                          FLAT_ECO_SETUP_MARGIN=str(args.setup_margin)))
        swaps.write_text(listed.read_text())
        text = run_sta(f"setup{round_number}", work, dict(slow, FLAT_ECO_ROLE="check_setup", FLAT_ECO_APPLY=str(swaps),
                                                          FLAT_ECO_OUT=str(work / "unused.txt"),
                                                          FLAT_ECO_REPORT=str(work / "setup.rpt")))
        setup = float(re.search(r"^FLAT_ECO setup after: (\S+)$", text, re.M).group(1))
    if swaps.read_text() != hold_swaps.read_text():
        text = run_sta("hold_check", work, dict(fast, FLAT_ECO_ROLE="check_hold", FLAT_ECO_APPLY=str(swaps),
                                                FLAT_ECO_OUT=str(work / "unused.txt"),
                                                FLAT_ECO_REPORT=str(work / "hold_check.rpt")))
        hold = float(re.search(r"^FLAT_ECO hold after: (\S+)$", text, re.M).group(1))
    text = run_sta("clock_slew_check", work, dict(typical, FLAT_ECO_ROLE="check_clock_slew", FLAT_ECO_APPLY=str(swaps)))
    clock_over = int(re.search(r"^FLAT_ECO clock slew pins over after: (\d+)$", text, re.M).group(1))

    # OpenSTA names an instance as written in the netlist; the database escapes the brackets in its names.
    lines = [line.split() for line in swaps.read_text().splitlines() if line.strip()]
    if any(len(fields) != 2 for fields in lines):
        sys.exit(f"flat_eco: unparsed line in {swaps}")
    (results / "5_6_flat_eco_swaps.txt").write_text(
        "".join(f"{name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master}\n"
                for name, master in lines))
    count = len(lines)
    print(f"flat_eco: {count} swaps; flat hold at FF {hold * 1000:+.1f} ps, setup at SS {setup * 1000:+.1f} ps, "
          f"{clock_over} clock pins over {args.clock_slew * 1000:.0f} ps at TT")
    if hold < 0 or setup < 0 or clock_over:
        sys.exit("flat_eco: FAIL, slack left below zero")


if __name__ == "__main__":
    main()
