#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020", "INVBUF_RVT_TT_201020",
               "AO_RVT_TT_201020", "OA_RVT_TT_201020"]
MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]
MACRO_MODELS = ["models/sram/sram_fault_pkg.sv"] + [f"models/sram/{macro}.sv" for macro in MACROS]
CONTROLS = ["quad_ready", "l1_req_valid", "filt_valid", "apb_pready", "apb_pslverr"]


def fail(top, message):
    print(f"reset_x FAIL {top}: {message}")
    sys.exit(1)


def read_ports(args, work):
    libs = KIT / "lib" / "NLDM"
    script = [f"read_liberty -lib {libs}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    script += [f"read_liberty -lib {libs}/{macro}.lib" for macro in MACROS]
    if args.netlist:
        script += [f"read_verilog {name}" for name in args.files]
    else:
        script += [f"read_slang --top {args.top} {' '.join(args.files)}"]
    script += [f"tee -o {work}/ports.txt portlist {args.top}"]
    (work / "ports.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "ports.log"), "-s", str(work / "ports.ys")],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(args.top, f"yosys could not read the design, see {work}/ports.log")

    ports = []
    for line in (work / "ports.txt").read_text().splitlines():
        found = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if found:
            direction, msb, lsb, name = found.groups()
            ports.append((direction, abs(int(msb) - int(lsb)) + 1, name))
    if not ports:
        fail(args.top, f"no ports found for {args.top}, see {work}/ports.log")
    return ports


# CELL MODELS
# The kit's flop and latch models switch their outputs in the same time step as the clock, so a flop behind a
# deeper clock tree would sample its neighbour's new value. A copy with 10 ps on every Q and QN keeps the
# netlist free of such races.
def cell_models(work, netlist):
    names = CELL_MODELS if netlist else CELL_MODELS[:1]
    copies = []
    for name in names:
        source = KIT / "verilog" / "stdcell" / f"asap7sc7p5t_{name}.v"
        text = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", source.read_text())
        copy = work / source.name
        copy.write_text(text)
        copies.append(copy)
    if netlist:
        copies.append(KIT / "verilog" / "stdcell" / "empty.v")
    return copies


# The kit models only the RVT cells; the other thresholds have the same function.
def netlist_copies(work, files):
    copies = []
    for index, name in enumerate(files):
        text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", Path(name).read_text())
        copy = work / f"netlist{index}_{Path(name).name}"
        copy.write_text(text)
        copies.append(copy)
    return copies


def write_harness(args, work, ports, clocks, resets, controls):
    slowest = max(clocks.values())
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", ""]

    # SIGNALS
    for direction, width, name in ports:
        vector = f" [{width - 1}:0]" if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic{vector} {name} = '0;")
        else:
            lines.append(f"  wire{vector} {name};")
    lines += ["  logic checking = 1'b0;", "  int samples = 0;",
              f"  bit [{len(controls) - 1}:0] unknown_seen = '0;", ""]

    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]

    # CLOCKS
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("")

    # CHECK
    lines.append("  task automatic check_controls;")
    for index, name in enumerate(controls):
        lines += [f"    if ($isunknown({name}) && !unknown_seen[{index}]) begin",
                  f"      unknown_seen[{index}] = 1'b1;",
                  f"      $display(\"UNKNOWN {name} %b %0.3f\", {name}, $realtime);",
                  "    end"]
    lines += ["    samples++;", "  endtask", ""]
    edges = " or ".join(f"negedge {name}" for name in clocks)
    lines += [f"  always @({edges}) begin", "    if (checking)", "      check_controls();", "  end", ""]

    # SEQUENCE
    # Checking starts once every clock has run a few cycles with its reset low and goes on past the release.
    lines.append("  initial begin")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    #{slowest * args.hold / 2:.4f};")
    lines.append("    checking = 1'b1;")
    lines.append(f"    $display(\"START %0.3f\", $realtime);")
    lines.append(f"    #{slowest * args.hold / 2:.4f};")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    $display(\"RELEASE %0.3f\", $realtime);")
    lines.append(f"    #{slowest * args.after:.4f};")
    for name in controls:
        lines.append(f"    $display(\"FINAL {name} %b\", {name});")
    lines += ["    $display(\"SAMPLES %0d %0.3f\", samples, $realtime);", "    $finish;", "  end", "",
              "endmodule"]
    harness = work / "reset_x_tb.sv"
    harness.write_text("\n".join(lines) + "\n")
    return harness


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="RTL in compile order, or the netlists with --netlist")
    parser.add_argument("--top", default="tfe_cluster")
    parser.add_argument("--netlist", action="store_true", help="files are gate-level netlists")
    parser.add_argument("--model", action="append", default=[], help="macro model, for the simulator only")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--control", action="append", default=[], help="control output besides the 1-bit ones")
    parser.add_argument("--data", action="append", default=[], help="1-bit output that may stay unknown")
    parser.add_argument("--hold", type=int, default=8, help="reset length in cycles of the slowest clock")
    parser.add_argument("--after", type=int, default=8, help="cycles of the slowest clock checked after release")
    parser.add_argument("--work", default="build/checks/reset_x")
    args = parser.parse_args()
    args.files = list(dict.fromkeys(args.files))
    args.model = args.model or MACRO_MODELS

    label = f"{args.top} ({'netlist' if args.netlist else 'rtl'})"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in args.files + args.model:
        if not Path(name).is_file():
            fail(label, f"missing input {name}")

    ports = read_ports(args, work)
    names = {name: (direction, width) for direction, width, name in ports}

    # PORT ROLES
    clock_list = args.clock or ["clk=0.8928", "pclk=10"]
    clocks = {}
    for entry in clock_list:
        name, period = entry.split("=")
        if name in names:
            clocks[name] = float(period)
    if not clocks:
        fail(label, "none of the clocks is a port")
    resets = [name for name in (args.reset or ["rst_n", "presetn"]) if name in names]
    if not resets:
        fail(label, "none of the resets is a port")
    wanted = args.control or CONTROLS
    missing = [name for name in wanted if names.get(name, ("input",))[0] != "output"]
    if missing:
        fail(label, f"control outputs not found: {' '.join(missing)}")
    controls = list(wanted)
    controls += [name for direction, width, name in ports
                 if direction == "output" and width == 1 and name not in controls + args.data]
    control_bits = sum(names[name][1] for name in controls)

    # SIMULATION
    harness = write_harness(args, work, ports, clocks, resets, controls)
    design = netlist_copies(work, args.files) if args.netlist else [Path(name) for name in args.files]
    sources = [str(name) for name in cell_models(work, args.netlist) + args.model + design + [harness]]
    compiled = work / "reset_x.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "reset_x_tb"] + sources,
                            capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(label, f"iverilog could not compile, see {work}/compile.log")
    result = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)

    # VERDICT
    log = result.stdout
    unknown = re.findall(r"^UNKNOWN (\S+) (\S+) (\S+)", log, re.M)
    finals = re.findall(r"^FINAL (\S+) (\S+)", log, re.M)
    done = re.search(r"^SAMPLES (\d+) (\S+)", log, re.M)
    start = re.search(r"^START (\S+)", log, re.M)
    if result.returncode != 0 or not done or not start:
        fail(label, f"simulation did not finish, see {work}/sim.log")
    for name, value in finals:
        print(f"  {name:<16} {value}")
    for name, value, time in unknown:
        print(f"  {name:<16} unknown ({value}) at {time} ns")
    span = f"{start.group(1)} to {done.group(2)} ns"
    if unknown:
        names_unknown = " ".join(sorted({name for name, _, _ in unknown}))
        fail(label, f"{names_unknown} unknown after reset ({len(unknown)} of {len(controls)} controls, {span})")
    if int(done.group(1)) == 0:
        fail(label, "no samples taken")
    print(f"reset_x PASS {label}: {control_bits} control bits known in {done.group(1)} samples, {span}")


if __name__ == "__main__":
    main()
