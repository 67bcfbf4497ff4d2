#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

from netlist import Graph, liberty_cells, read_netlist

CLOCKS = ("clk", "reg_clk")
HELD_HIGH = ("rst_n", "reg_rst_n", "scan_mode", "scan_en")
EXTRA_SHIFTS = 64

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the top instantiates")
parser.add_argument("--cells", nargs="+", required=True, help="Liberty of the standard cells")
parser.add_argument("--models", nargs="+", required=True, help="simulation models of cells and macros")
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"FAIL scan shift {args.top}: {message}")
    sys.exit(1)


# netlists and pin directions
directions, sequential = liberty_cells(args.cells)
combinational = set(directions) - sequential
modules = read_netlist([args.netlist] + args.blocks)
if args.top not in modules:
    fail(f"no module {args.top} in {args.netlist}")
for module in modules.values():
    directions[module.name] = {re.sub(r"\[\d+\]$", "", bit): kind for bit, kind in module.ports.items()}


def scan_ports(module, name):
    return sorted((int(re.search(r"\[(\d+)\]", bit).group(1)), bit) for bit in module.ports if bit.startswith(name + "["))


# the nets that only carry scan_en, scan_mode or a constant, through buffers and inverters
def control_net(graph, net, depth=16):
    if net.startswith("1'b") or net in ("scan_en", "scan_mode"):
        return True
    for instance, pin in graph.drivers.get(net, []):
        cell, pins = graph.cells[instance]
        if cell.startswith("TIE"):
            return True
        if depth and re.match(r"(BUF|INV|HB)", cell):
            return control_net(graph, graph.find(pins["A"]), depth - 1)
    return False


# a chain walked back from its scan_out, counting scan flip-flops and the chains of blocks
def walk_back(module, graph, net, block_chains):
    length = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        entry = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if entry and module.ports.get(net) == "input":
            return int(entry.group(1)), length, None
        drivers = graph.drivers.get(net)
        if not drivers:
            return None, length, f"ends at {net}, which nothing drives"
        instance, pin = drivers[0]
        cell, pins = graph.cells[instance]
        if cell.startswith("TIE"):
            return None, length, f"is tied by {instance}"
        if cell.startswith("SDF"):
            if "SI" not in pins:
                return None, length, f"ends at {instance}, whose scan input is open"
            length += 1
            net = graph.find(pins["SI"])
        elif cell in block_chains:
            position = int(re.search(r"\[(\d+)\]", pin).group(1))
            if position not in block_chains[cell]:
                return None, length, f"passes {instance} chain {position}, which is broken"
            length += block_chains[cell][position]
            net = graph.find(pins[f"scan_in[{position}]"])
        elif cell in combinational:
            inputs = [graph.find(net) for pin, net in pins.items() if directions[cell].get(pin) == "input"]
            data = [net for net in inputs if not control_net(graph, net)]
            if len(data) != 1:
                return None, length, f"ends at {instance} ({cell}), which has {len(data)} data inputs"
            net = data[0]
        else:
            return None, length, f"ends at {instance} ({cell})"
    return None, length, f"loops at {net}"


def trace_chains(module, block_chains):
    graph = Graph(module, directions)
    return {index: walk_back(module, graph, graph.find(port), block_chains)
            for index, port in scan_ports(module, "scan_out")}


block_chains = {}
for name, module in modules.items():
    if name != args.top:
        traced = trace_chains(module, {})
        block_chains[name] = {index: length for index, (start, length, problem) in traced.items()
                              if start == index and not problem}
top = modules[args.top]
chains = trace_chains(top, block_chains)
if not chains:
    fail("the netlist has no scan_out port")
for index, (start, length, problem) in sorted(chains.items()):
    if problem:
        print(f"  scan_out[{index}] {problem}, {length} flip-flops behind it")
    elif start != index:
        print(f"  scan_out[{index}] starts at scan_in[{start}]")
traced = [index for index, (start, length, problem) in chains.items() if start == index and not problem and length]
if not traced:
    fail(f"no chain found from scan_in to scan_out (0 of {len(chains)})")

# pattern, one random bit per chain and shift
width = len(chains)
shifts = max(length for start, length, problem in chains.values()) + EXTRA_SHIFTS
generator = random.Random(1)
pattern = [[generator.randint(0, 1) for chain in range(width)] for shift in range(shifts)]
pattern_file = os.path.join(args.work, "pattern.mem")
with open(pattern_file, "w") as out:
    for row in pattern:
        out.write("".join(str(bit) for bit in reversed(row)) + "\n")

# testbench: scan_mode and scan_en high, every other input low, both clocks together
inputs = sorted({re.sub(r"\[\d+\]$", "", bit) for bit, kind in top.ports.items() if kind == "input"})
clocks = [name for name in CLOCKS if name in inputs]
held = []
for name in inputs:
    if name in clocks or name == "scan_in":
        continue
    vector = "[{}:{}] ".format(*top.widths[name]) if name in top.widths else ""
    value = "1'b1" if name in HELD_HIGH else "'0"
    held.append(f"  reg {vector}{name} = {value};")
connections = ",\n".join(f"    .{name}({name})" for name in inputs + ["scan_out"])
rising = " ".join(f"{name} = 1'b1;" for name in clocks)
falling = " ".join(f"{name} = 1'b0;" for name in clocks)
bench = os.path.join(args.work, "scan_shift_tb.v")
with open(bench, "w") as out:
    out.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(f"  reg {name} = 1'b0;" for name in clocks)}
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{shifts - 1}];
  integer shift;
{chr(10).join(held)}

  {args.top} dut (
{connections}
  );

  initial begin
    $readmemb("{os.path.abspath(pattern_file)}", pattern);
    for (shift = 0; shift < {shifts}; shift = shift + 1) begin
      scan_in = pattern[shift];
      #5 {rising}
      #4 $display("shift %0d %b", shift, scan_out);
      #1 {falling}
    end
    $finish;
  end
endmodule
""")

# simulation
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as out:
    for path in args.models + [args.netlist] + args.blocks + [bench]:
        out.write(os.path.abspath(path) + "\n")
command = args.simulate.format(files=file_list, top="scan_shift_tb")
log_file = os.path.join(args.work, "simulation.log")
with open(log_file, "w") as log:
    status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
outputs = {}
for line in open(log_file):
    match = re.match(r"shift (\d+) ([01xXzZ]+)\s*$", line)
    if match:
        outputs[int(match.group(1))] = match.group(2)[::-1]
if status or len(outputs) != shifts:
    fail(f"the simulation stopped after {len(outputs)} of {shifts} shifts (exit {status}), see {log_file}")

# each chain's pattern must come out, inverted or not, after exactly its length
misses = 0
lengths = []
for index in sorted(chains):
    start, length, problem = chains[index]
    stream = [outputs[shift][index] for shift in range(shifts)]
    known = [shift for shift in range(shifts) if stream[shift] in "01"]
    delay = known[0] + 1 if known else None
    polarities = set()
    if delay:
        for shift in range(delay - 1, shifts):
            polarities.add(None if stream[shift] not in "01" else int(stream[shift]) ^ pattern[shift - delay + 1][index])
    came_out = delay is not None and len(polarities) == 1 and None not in polarities and delay < shifts - EXTRA_SHIFTS // 2
    if came_out and delay == length and start == index and not problem:
        lengths.append(length)
        sense = "inverted" if polarities == {1} else "as shifted in"
        print(f"  scan_out[{index}] {length} flip-flops, pattern out after {delay} shifts, {sense}")
        continue
    misses += 1
    seen = f"after {delay} shifts" if came_out else "never"
    print(f"  scan_out[{index}] {length} flip-flops traced, pattern out {seen}")

if misses:
    fail(f"{misses} of {len(chains)} chains do not shift their pattern through in exactly their length")
print(f"PASS scan shift {args.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
      f"each pattern out after exactly its length")
