#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020", "INVBUF_RVT_TT_201020",
               "AO_RVT_TT_201020", "OA_RVT_TT_201020"]
LIBRARIES = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]
MACRO_MODELS = ["models/sram/sram_fault_pkg.sv"] + [f"models/sram/{macro}.sv" for macro in MACROS]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7")


def fail(top, message):
    print(f"scan_shift FAIL {top}: {message}")
    sys.exit(1)


# NETLIST
# Yosys links the levels and flattens them, so every net is one bit number across the hierarchy.
def flatten(args, work):
    libs = KIT / "lib" / "NLDM"
    script = [f"read_liberty -lib {libs}/asap7sc7p5t_{name.format(vt=vt)}"
              for vt in ("RVT", "LVT", "SLVT") for name in LIBRARIES]
    script += [f"read_liberty -lib {libs}/{macro}.lib" for macro in MACROS]

    # Taps, fillers and decaps have no pins; they stand in every threshold here.
    physical = re.findall(r"^module (\w+)_R;", (KIT / "verilog" / "stdcell" / "empty.v").read_text(), re.M)
    (work / "physical.v").write_text("".join(f"module {name}_{vt}; endmodule\n"
                                             for name in physical for vt in ("R", "L", "SL")))
    script += [f"read_verilog -lib {work}/physical.v"]
    script += [f"read_verilog {name}" for name in args.netlists]
    script += [f"hierarchy -check -top {args.top}", "flatten", f"write_json {work}/flat.json"]
    (work / "flatten.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "flatten.log"), "-s", str(work / "flatten.ys")],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(args.top, f"yosys could not link the netlists, see {work}/flatten.log")
    return json.loads((work / "flat.json").read_text())["modules"][args.top]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)

    def pin(self, cell, name):
        return self.cells[cell]["connections"][name][0]

    # Walk back from a bit through buffers and inverters (and clock gates, for clocks) to its source.
    def source(self, bit, through_gates=False):
        inversions = 0
        while True:
            if isinstance(bit, str):
                return ("constant", bit, 0), inversions
            found = self.driver.get(bit)
            if found is None:
                return ("undriven", str(bit), 0), inversions
            if found[0] == "port":
                return found, inversions
            cell = found[1]
            kind = self.cells[cell]["type"]
            if BUFFER.match(kind):
                bit = self.pin(cell, "A")
            elif INVERTER.match(kind):
                bit = self.pin(cell, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(kind):
                bit = self.pin(cell, "CLK")
            else:
                return found, inversions


def trace_chains(args, netlist):
    scan_in = netlist.ports.get(args.scan_in)
    scan_out = netlist.ports.get(args.scan_out)
    if not scan_in or not scan_out:
        fail(args.top, f"no {args.scan_in} or {args.scan_out} port")
    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]

    # Each link is from the flop or port that drives a shift input to that input.
    following = {}
    broken = []
    ends = [("flop", name, netlist.pin(name, "SI")) for name in flops]
    ends += [("out", index, bit) for index, bit in enumerate(scan_out["bits"])]
    for kind, name, bit in ends:
        origin, inversions = netlist.source(bit)
        if origin[0] == "cell" and origin[1] in netlist.cells and origin[2] == "QN" \
                and SCAN_FLOP.match(netlist.cells[origin[1]]["type"]):
            key = ("flop", origin[1])
        elif origin[0] == "port" and origin[1] == args.scan_in:
            key = ("in", origin[2])
        else:
            broken.append(f"{kind} {name} shifts from {origin[0]} {origin[1]}")
            continue
        following.setdefault(key, []).append((kind, name, inversions))
    forks = [f"{key[0]} {key[1]} feeds {len(items)} shift inputs" for key, items in following.items()
             if len(items) > 1]

    chains = []
    on_chain = set()
    for index in range(len(scan_in["bits"])):
        key = ("in", index)
        members = []
        inversions = 0
        end = None
        while key in following and len(following[key]) == 1:
            kind, name, extra = following[key][0]
            inversions += extra
            if kind == "out":
                end = name
                break
            if name in on_chain:
                break
            members.append(name)
            on_chain.add(name)
            inversions += 1
            key = ("flop", name)
        clocks = sorted({netlist.source(netlist.pin(name, "CLK"), through_gates=True)[0][1] for name in members})
        chains.append({"index": index, "flops": members, "end": end, "parity": inversions % 2, "clocks": clocks})

    off_chain = [name for name in flops if name not in on_chain]
    plain = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell["type"])]
    return chains, broken + forks, off_chain, plain


# SHIFT ISOLATION
# The functional modes leave setup from scan_in unchecked. That holds only if scan_in reaches nothing but shift
# inputs, and every scan flop selects its shift input from scan_en itself, with no inversion on the way.
def shift_isolation(args, netlist):
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    loads.setdefault(bit, []).append((name, pin))
    problems = []
    pending = list(netlist.ports[args.scan_in]["bits"])
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell, pin in loads.get(bit, []):
            kind = netlist.cells[cell]["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                pending.extend(netlist.cells[cell]["connections"]["Y"])
            elif not (SCAN_FLOP.match(kind) and pin == "SI"):
                problems.append(f"{args.scan_in} reaches {cell}/{pin} ({kind})")
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell["type"]):
            origin, inversions = netlist.source(netlist.pin(name, "SE"))
            if origin[0] != "port" or origin[1] != args.scan_enable or inversions % 2:
                problems.append(f"{name}/SE comes from {origin[0]} {origin[1]}"
                                + (" inverted" if inversions % 2 else ""))
    return problems


# TEST DESCRIPTION
# The hand-off's description names every chain of each level with its flops in shift order. A chain of a
# slice instance at the cluster lists no flops of its own and takes the slice chain's under the instance path.
def described_chains(args, description):
    levels = [name for name in ("slice", "cluster") if description.get(name, {}).get("top") == args.top]
    if not levels:
        fail(args.top, f"{args.description} describes no level with top {args.top}")
    slice_chains = {chain["chain"]: chain for chain in description["slice"]["chains"]}
    expected = {}
    for chain in description[levels[0]]["chains"]:
        flops = chain.get("flops")
        if flops is None:
            flops = [f"{chain['instance']}.{name}" for name in slice_chains[chain["slice_chain"]]["flops"]]
        expected[chain["chain"]] = dict(chain, flops=flops)
    return expected


def compare_description(args, chains, expected):
    problems = []
    traced = {chain["index"]: chain for chain in chains}
    for index in sorted(set(traced) | set(expected)):
        if index not in expected:
            problems.append(f"chain {index} is in the netlist only")
            continue
        if index not in traced:
            problems.append(f"chain {index} is in the description only")
            continue
        chain, wanted = traced[index], expected[index]
        if wanted["scan_in"] != f"{args.scan_in}[{index}]":
            problems.append(f"chain {index} starts at {args.scan_in}[{index}], described {wanted['scan_in']}")
        if wanted["scan_out"] != f"{args.scan_out}[{chain['end']}]":
            problems.append(f"chain {index} ends at {args.scan_out}[{chain['end']}], described {wanted['scan_out']}")
        if chain["clocks"] != [wanted["clock"]]:
            problems.append(f"chain {index} runs on {','.join(chain['clocks'])}, described {wanted['clock']}")
        if bool(chain["parity"]) != wanted["inverting"]:
            problems.append(f"chain {index} has parity {chain['parity']}, described "
                            f"{'inverting' if wanted['inverting'] else 'not inverting'}")
        if len(chain["flops"]) != wanted["length"] or len(wanted["flops"]) != wanted["length"]:
            problems.append(f"chain {index} holds {len(chain['flops'])} flops, described {wanted['length']}")
        for position, (found, named) in enumerate(zip(chain["flops"], wanted["flops"])):
            if found != named:
                problems.append(f"chain {index} position {position} is {found}, described {named}")
                break
    return problems


# SIMULATION
# The kit's flop models switch their outputs in the same time step as the clock, so a flop behind a deeper
# clock tree would shift its neighbour's new bit. A copy with 10 ps on every Q and QN keeps the chains exact.
def simulate(args, work, netlist, chains):
    models = []
    for name in CELL_MODELS:
        source = KIT / "verilog" / "stdcell" / f"asap7sc7p5t_{name}.v"
        copy = work / source.name
        copy.write_text(re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", source.read_text()))
        models.append(copy)
    models.append(KIT / "verilog" / "stdcell" / "empty.v")

    # The kit models only the RVT cells; the other thresholds have the same function.
    design = []
    for index, name in enumerate(args.netlists):
        copy = work / f"netlist{index}_{Path(name).name}"
        copy.write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", Path(name).read_text()))
        design.append(copy)

    width = len(netlist.ports[args.scan_in]["bits"])
    outputs = len(netlist.ports[args.scan_out]["bits"])
    cycles = max(len(chain["flops"]) for chain in chains) + args.extra
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "patterns.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n"
                                               for row in patterns))

    # HARNESS
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, port in netlist.ports.items():
        size = len(port["bits"])
        vector = f" [{size - 1}:0]" if size > 1 else ""
        kind = "logic" if port["direction"] == "input" else "wire"
        initial = " = '0" if port["direction"] == "input" else ""
        lines.append(f"  {kind}{vector} {name}{initial};")
    lines += [f"  logic [{width - 1}:0] pattern [{cycles}];", "  int record;", ""]
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in netlist.ports))
    lines += ["  );", ""]
    clocks = [name for name in args.clock if name in netlist.ports]
    tied = [f"    {name} = 1'b1;" for name in args.high if name in netlist.ports]
    lines += ["  initial begin",
              f"    $readmemb(\"{work}/patterns.txt\", pattern);",
              f"    record = $fopen(\"{work}/observed.txt\", \"w\");"] + tied
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #1;",
              f"      $fdisplay(record, \"%b\", {args.scan_out});",
              f"      {args.scan_in} = pattern[cycle];",
              "      #1;"] + [f"      {name} = 1'b1;" for name in clocks] + ["      #2;"]
    lines += [f"      {name} = 1'b0;" for name in clocks] + ["    end", "    $fclose(record);",
                                                              "    $finish;", "  end", "", "endmodule"]
    harness = work / "scan_shift_tb.sv"
    harness.write_text("\n".join(lines) + "\n")

    sources = [str(name) for name in models + args.model + design + [harness]]
    compiled = work / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_tb"] + sources,
                            capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(args.top, f"iverilog could not compile, see {work}/compile.log")
    result = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    observed = [row.strip()[::-1] for row in (work / "observed.txt").read_text().split()]
    if result.returncode != 0 or len(observed) != cycles:
        fail(args.top, f"simulation did not finish, see {work}/sim.log")

    # Bit t of the output is bit t - length of the input, inverted once for each stage and inverter.
    for chain in chains:
        length = len(chain["flops"])
        errors = 0
        for cycle in range(length, cycles):
            expected = str(patterns[cycle - length][chain["index"]] ^ chain["parity"])
            if observed[cycle][chain["end"]] != expected:
                errors += 1
        chain["errors"] = errors
        chain["checked"] = cycles - length
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="stitched netlists, top level first")
    parser.add_argument("--top", default="tfe_cluster")
    parser.add_argument("--model", action="append", default=[], help="macro model (default: models/sram)")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default: clk and pclk)")
    parser.add_argument("--high", action="append", default=[],
                        help="input held at 1 (default: scan_en test_mode rst_n presetn)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--limit", type=int, default=800, help="longest chain allowed")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--description", help="test description of the hand-off; every chain must match it")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "pclk"]
    args.high = args.high or ["scan_en", "test_mode", "rst_n", "presetn"]
    args.model = args.model or MACRO_MODELS

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in args.netlists + args.model + ([args.description] if args.description else []):
        if not Path(name).is_file():
            fail(args.top, f"missing input {name}")

    netlist = Netlist(flatten(args, work))
    chains, faults, off_chain, plain = trace_chains(args, netlist)
    for fault in faults[:20]:
        print(f"  structure: {fault}")
    if faults:
        fail(args.top, f"{len(faults)} broken or forked shift connections")
    unended = [chain for chain in chains if chain["end"] is None]
    if unended:
        fail(args.top, f"{args.scan_in}[{unended[0]['index']}] reaches no {args.scan_out} "
                       f"({len(unended)} chains open)")
    if sum(len(chain["flops"]) for chain in chains) == 0:
        fail(args.top, "no scan flop on any chain")
    isolation = shift_isolation(args, netlist)
    for problem in isolation[:20]:
        print(f"  isolation: {problem}")
    if isolation:
        fail(args.top, f"{len(isolation)} connections let {args.scan_in} or a shift select act with "
                       f"{args.scan_enable} low")

    if args.description:
        expected = described_chains(args, json.loads(Path(args.description).read_text()))
        mismatches = compare_description(args, chains, expected)
        for mismatch in mismatches[:20]:
            print(f"  description: {mismatch}")
        if mismatches:
            fail(args.top, f"{len(mismatches)} differences from {args.description}")
        print(f"  description: {len(expected)} chains match {args.description}")

    cycles = simulate(args, work, netlist, chains)

    # REPORT
    problems = []
    print(f"  {'chain':>5} {'out':>4} {'length':>7} {'parity':>6} {'clocks':<12} result")
    for chain in chains:
        notes = []
        if len(chain["flops"]) > args.limit:
            notes.append(f"over {args.limit}")
        if chain["end"] != chain["index"]:
            notes.append(f"ends at {args.scan_out}[{chain['end']}]")
        if len(chain["clocks"]) > 1:
            notes.append("mixes clocks")
        if chain["errors"]:
            notes.append(f"{chain['errors']} of {chain['checked']} bits wrong")
        result = "FAIL " + ", ".join(notes) if notes else "pass"
        if notes:
            problems.append(f"chain {chain['index']} " + ", ".join(notes))
        print(f"  {chain['index']:>5} {chain['end']:>4} {len(chain['flops']):>7} {chain['parity']:>6} "
              f"{','.join(chain['clocks']) or '-':<12} {result}")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain (first {off_chain[0]})")
    if plain:
        print(f"  {len(plain)} flops without scan: {' '.join(sorted(plain)[:6])}")

    lengths = [len(chain["flops"]) for chain in chains]
    summary = (f"{len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, shift isolated by {args.scan_enable}, "
               f"{cycles} shift cycles")
    if problems:
        fail(args.top, f"{'; '.join(problems[:4])} ({summary})")
    print(f"scan_shift PASS {args.top}: {summary}")


if __name__ == "__main__":
    main()
