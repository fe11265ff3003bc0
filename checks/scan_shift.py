#!/usr/bin/env python3
"""Scan shift simulation of a placed or final netlist against its chain reports."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATION_TIMEOUT_S = 600

# Shifts compared beyond the longest chain
EXTRA_CYCLES = 64

# The input holds each value for a random run of cycles. Runs keep most flops
# still, which makes the simulation several times faster than random bits, and
# an error in a chain's length still shows: an odd one inverts the output, an
# even one moves the transitions.
SHORTEST_RUN = 8
LONGEST_RUN = 24

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


class CheckFailed(Exception):
    pass


def plain(name):
    """An instance name without Verilog or OpenDB escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.strip().replace("\\", "")


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        module = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = {"ports": {}, "instances": {}}
                    self.modules[re.match(r"module\s+([\w$]+)", line.strip()).group(1)] = module
                    continue
                if words[0] == "endmodule":
                    module = None
                    continue
                if module is None or words[0] in KEYWORDS and words[0] not in ("input", "output", "inout"):
                    continue
                port = PORT.match(line)
                if port:
                    width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
                    module["ports"][port.group(4)] = (port.group(1), width)
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    empty = found.group(3).strip().startswith(")")
                    module["instances"][plain(found.group(2))] = (found.group(1), found.group(2).strip(), empty)


def read_chains(path):
    """[(index, in_port, out_port, [flop names])] from a chain report."""
    if not Path(path).is_file():
        raise CheckFailed(f"chain report {path} is missing")
    chains = []
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    position = 0
    while position < len(lines):
        words = lines[position].split()
        if len(words) != 5 or words[0] != "chain" or not words[1].isdigit() or not words[4].isdigit():
            raise CheckFailed(f"{path}: expected 'chain K IN_PORT OUT_PORT COUNT', got '{lines[position]}'")
        count = int(words[4])
        flops = lines[position + 1:position + 1 + count]
        if len(flops) != count or any(flop.startswith("chain ") for flop in flops):
            raise CheckFailed(f"{path}: chain {words[1]} lists {len([f for f in flops if not f.startswith('chain ')])} flops, not {count}")
        chains.append((int(words[1]), words[2], words[3], [plain(flop) for flop in flops]))
        position += 1 + count
    if not chains:
        raise CheckFailed(f"{path} holds no chain")
    return chains


def port_bit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not found:
        raise CheckFailed(f"chain port {name} is not a bit of a bus")
    return found.group(1), int(found.group(2))


def write_netlist_from_database(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT_S)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckFailed(f"openroad could not write a netlist from {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def bench_source(top, ports, clock, width, cycles, probes):
    lines = ["`timescale 1ns/1ps", "module scan_bench;", f"  localparam int CYCLES = {cycles};",
             f"  localparam int WIDTH = {width};", "  logic clk = 1'b0;", "  logic [WIDTH-1:0] scan_in = '0;",
             "  wire [WIDTH-1:0] scan_out;"]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name == clock:
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({bits}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lines += [
        "  logic [WIDTH-1:0] stimulus [0:CYCLES-1];",
        "  logic [WIDTH-1:0] expected [0:CYCLES-1];",
        "  logic [WIDTH-1:0] watched [0:CYCLES-1];",
        "  int failures = 0;",
        "  int compared = 0;",
        "",
        "  task automatic probe(input logic value, input logic want, input int chain, input int position);",
        "    compared++;",
        "    if (value !== want) begin",
        "      failures++;",
        "      $display(\"MISMATCH cell %0d %0d\", chain, position);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.mem\", stimulus);",
        "    $readmemb(\"expected.mem\", expected);",
        "    $readmemb(\"watched.mem\", watched);",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      scan_in = stimulus[t];",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "      for (int k = 0; k < WIDTH; k++) begin",
        "        if (watched[t][k]) begin",
        "          compared++;",
        "          if (scan_out[k] !== expected[t][k]) begin",
        "            failures++;",
        "            $display(\"MISMATCH port %0d %0d\", k, t + 1);",
        "          end",
        "        end",
        "      end",
        "    end",
    ]
    for path, want, chain, position in probes:
        lines.append(f"    probe(dut.{path}.QN, 1'b{want}, {chain}, {position});")
    lines += ["    $display(\"DONE compared %0d failures %0d\", compared, failures);", "    $finish;", "  end",
              "endmodule", ""]
    return "\n".join(lines)


def run(arguments):
    started = time.monotonic()
    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlists
    netlist_files = []
    for index, given in enumerate(arguments.netlist):
        path = Path(given)
        if not path.is_file():
            raise CheckFailed(f"netlist {path} is missing")
        if path.suffix == ".odb":
            written = work / f"netlist_{index}.v"
            write_netlist_from_database(path.resolve(), written.resolve(), work)
            path = written
        netlist_files.append(path)
    netlist = Netlist()
    for path in netlist_files:
        netlist.read(path)
    if arguments.top not in netlist.modules:
        raise CheckFailed(f"module {arguments.top} is not in the netlists")
    top = netlist.modules[arguments.top]

    # Chains, with each partition's chains moved to the top's ports
    chains = [(index, port_bit(into), port_bit(out), [(arguments.top, [], flop) for flop in flops])
              for index, into, out, flops in read_chains(arguments.chains)]
    for given in arguments.partition:
        instance, offset = given.split(":")
        if instance not in top["instances"]:
            raise CheckFailed(f"partition instance {instance} is not in {arguments.top}")
        module = top["instances"][instance][0]
        if module not in netlist.modules:
            raise CheckFailed(f"module {module} of {instance} is not in the netlists")
        for index, into, out, flops in read_chains(arguments.partition_chains):
            (in_bus, in_bit), (out_bus, out_bit) = port_bit(into), port_bit(out)
            chains.append((index + int(offset), (in_bus, in_bit + int(offset)), (out_bus, out_bit + int(offset)),
                           [(module, [instance], flop) for flop in flops]))

    problems = []
    width = top["ports"].get("scan_in", (None, 0))[1]
    if width == 0 or top["ports"].get("scan_out", (None, 0))[1] != width:
        raise CheckFailed(f"{arguments.top} has no scan_in and scan_out buses of one width")
    for bus in ("scan_in", "scan_out"):
        used = sorted(chain[1][1] if bus == "scan_in" else chain[2][1] for chain in chains)
        if used != list(range(width)):
            problems.append(f"the chains use {bus} bits {used}, not each of 0 to {width - 1} once")
    for index, into, out, _ in chains:
        if into[0] != "scan_in" or out[0] != "scan_out" or into[1] != out[1]:
            problems.append(f"chain {index} runs from {into[0]}[{into[1]}] to {out[0]}[{out[1]}]")

    # Every reported flop is a scan flop of the netlist, and every scan flop is reported
    listed = {}
    for index, _, _, flops in chains:
        for position, (module, path, flop) in enumerate(flops):
            key = (tuple(path), flop)
            if key in listed:
                problems.append(f"{'.'.join(path + [flop])} is listed twice")
            listed[key] = (index, position, module)
    scan_flops = set()
    other_flops = []
    for module_name, prefix in [(arguments.top, [])] + [
            (top["instances"][given.split(":")[0]][0], [given.split(":")[0]]) for given in arguments.partition]:
        for name, (cell, _, _) in netlist.modules[module_name]["instances"].items():
            if cell.startswith("SDFH"):
                scan_flops.add((tuple(prefix), name))
            elif re.match(r"(DFF|SDFL|DHL|DLL)", cell):
                other_flops.append(".".join(prefix + [name]))
    missing = [".".join(list(key[0]) + [key[1]]) for key in listed if key not in scan_flops]
    unlisted = [".".join(list(key[0]) + [key[1]]) for key in scan_flops if key not in listed]
    if missing:
        problems.append(f"{len(missing)} listed flops are no scan flop of the netlist, e.g. {missing[:3]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, e.g. {sorted(unlisted)[:3]}")
    if other_flops:
        problems.append(f"{len(other_flops)} flops have no scan input, e.g. {other_flops[:3]}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise CheckFailed("the chain reports do not match the netlist")

    # Stimulus and expected values
    # Every stage inverts, so the output after shift t is the input of shift
    # t - L + 1, inverted L times.
    longest = max(len(chain[3]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [[0] * width for _ in range(cycles)]
    watched = [[0] * width for _ in range(cycles)]
    probes = []
    for index, (_, bit), _, flops in chains:
        pattern = random.Random(1000 + bit)
        value = pattern.getrandbits(1)
        remaining = 0
        for t in range(cycles):
            if remaining == 0:
                value ^= 1
                remaining = pattern.randint(SHORTEST_RUN, LONGEST_RUN)
            stimulus[t][bit] = value
            remaining -= 1
        length = len(flops)
        for t in range(length - 1, cycles):
            expected[t][bit] = stimulus[t - length + 1][bit] ^ (length & 1)
            watched[t][bit] = 1
        last = cycles - 1
        for position, (module, path, flop) in enumerate(flops):
            spelled = netlist.modules[module]["instances"][flop][1]
            want = stimulus[last - position][bit] ^ ((position + 1) & 1)
            probes.append((".".join(path + [spelled + " " if spelled.startswith("\\") else spelled]), want, index,
                           position))
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("watched", watched)):
        (work / f"{name}.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in rows))
    (work / "bench.sv").write_text(bench_source(arguments.top, top["ports"], arguments.clock, width, cycles, probes))

    # Models
    models = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-c", str(ROOT / "checks/scan_shift.tcl")], capture_output=True, text=True,
                            env={**os.environ, "CELL_MODELS": str(models.resolve())},
                            timeout=SIMULATION_TIMEOUT_S)
    if result.returncode != 0 or not models.is_file():
        raise CheckFailed(f"yosys could not write the cell models:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    sources = [models, ROOT / "checks/scan_shift.cells.v"] + [Path(p) for p in arguments.model]
    defined = Netlist()
    for path in sources:
        for line in open(path):
            found = re.match(r"\s*module\s+([\w$]+)", line) or re.match(r"`(?:SCAN_FLOP|CLOCK_GATE)\((\w+)\)", line)
            if found:
                defined.modules[found.group(1)] = None
    stubs = []
    for module in netlist.modules.values():
        for cell, _, empty in module["instances"].values():
            if cell in defined.modules or cell in netlist.modules or cell in stubs:
                continue
            if not empty:
                raise CheckFailed(f"cell {cell} has no model")
            stubs.append(cell)
    (work / "stubs.v").write_text("".join(f"module {cell}; endmodule\n" for cell in sorted(stubs)))

    # Simulation
    compile_command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_bench", "bench.sv", "stubs.v"] + \
        [str(Path(p).resolve()) for p in sources + netlist_files]
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailed(f"iverilog failed, see {work}/compile.log:\n{result.stderr[-2000:]}")
    result = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT_S)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    done = re.search(r"^DONE compared (\d+) failures (\d+)", result.stdout, re.M)
    if result.returncode != 0 or not done:
        raise CheckFailed(f"the simulation did not finish, see {work}/simulation.log")
    compared, failures = int(done.group(1)), int(done.group(2))

    # One line for each chain that differs
    port_misses = {}
    cell_misses = {}
    for kind, first, second in re.findall(r"^MISMATCH (port|cell) (\d+) (\d+)", result.stdout, re.M):
        if kind == "port":
            port_misses.setdefault(int(first), []).append(int(second))
        else:
            cell_misses.setdefault(int(first), []).append(int(second))
    for index, (_, bit), _, flops in chains:
        shifts = port_misses.get(bit, [])
        cells = sorted(cell_misses.get(index, []))
        if not shifts and not cells:
            continue
        text = f"FAIL chain {index} (scan_in[{bit}] to scan_out[{bit}], {len(flops)} flops reported):"
        text += f" scan_out differs after {len(shifts)} of {cycles - len(flops) + 1} shifts"
        if shifts:
            text += f" from shift {min(shifts)} on"
        if cells:
            _, path, flop = flops[cells[0]]
            text += f", and {len(cells)} flops hold a wrong bit, the first at position {cells[0]} ({'.'.join(path + [flop])})"
        print(text)
    if failures or compared != sum(cycles - len(c[3]) + 1 for c in chains) + len(probes):
        raise CheckFailed(f"{failures} of {compared} compared bits differ")

    seconds = time.monotonic() - started
    lengths = sorted(len(chain[3]) for chain in chains)
    print(f"PASS {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops ({sum(lengths)} in all) follow their "
          f"reports over {cycles} shifts, at scan_out and at every flop ({compared} bits compared)")
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, help="chain report of the top module")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE:OFFSET of a hardened partition")
    parser.add_argument("--partition-chains", help="chain report of the partition")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    arguments = parser.parse_args()
    if arguments.partition and not arguments.partition_chains:
        parser.error("--partition needs --partition-chains")
    label = f"scan_shift {arguments.top}"
    try:
        seconds = run(arguments)
    except (CheckFailed, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        print(f"{label}: FAIL")
        return 1
    print(f"{label}: PASS in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
