#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Graph, liberty_cells, read_netlist

MACRO_CELLS = re.compile(r"^(fakeram|fakeregfile)")
MACRO_PINS = {"ce_in", "we_in", "addr_in", "wd_in", "wen_in", "ren_in", "waddr_in", "raddr_in", "wdata_in", "wmask_in"}
RESET_PORTS = {"rst_n", "reg_rst_n"}

# the registers that hand a reset on: every stage of a synchronizer, the core reset register,
# the register toward the slices and the slice's own input register
RESET_REGISTERS = re.compile(r"(^|\.)(u_reset_sync\.|reset_q\b|slice_rst_n_q\b|rst_n_q\b)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--blocks", nargs="+", required=True)
args = parser.parse_args()
sys.setrecursionlimit(100000)

directions, sequential = liberty_cells(args.cells)
combinational = set(directions) - sequential
block_directions, _ = liberty_cells(args.blocks)
directions.update(block_directions)
modules = read_netlist([args.netlist])
if args.top not in modules:
    sys.exit(f"FAIL macro reset fan-in {args.top}: no module {args.top} in {args.netlist}")
module = modules[args.top]
graph = Graph(module, directions)

# walk back through combinational cells, stopping at registers, macros and the slices
found = {}


def reset_behind(net):
    if net in found:
        return found[net]
    found[net] = None
    if net in RESET_PORTS and module.ports.get(net) == "input":
        found[net] = [net]
        return found[net]
    for instance, pin in graph.drivers.get(net, []):
        cell, pins = graph.cells[instance]
        if cell in sequential:
            if RESET_REGISTERS.search(instance):
                found[net] = [f"{instance}/{pin}"]
                return found[net]
            continue
        if cell not in combinational:
            continue
        for input_pin, input_net in pins.items():
            if directions[cell].get(input_pin) != "input":
                continue
            path = reset_behind(graph.find(input_net))
            if path:
                found[net] = path + [f"{instance} ({cell})"]
                return found[net]
    return found[net]


macros = 0
checked = 0
hits = []
for instance, (cell, pins) in graph.cells.items():
    if not MACRO_CELLS.match(cell):
        continue
    macros += 1
    for pin, net in pins.items():
        if re.sub(r"\[\d+\]$", "", pin) not in MACRO_PINS:
            continue
        checked += 1
        path = reset_behind(graph.find(net))
        if path:
            hits.append(f"{instance}/{pin} <- " + " <- ".join(reversed(path)))

for hit in hits[:5]:
    print(f"  {hit}")
if not macros or not checked:
    print(f"FAIL macro reset fan-in {args.top}: no macro input pins found in {args.netlist}")
    sys.exit(1)
if hits:
    print(f"FAIL macro reset fan-in {args.top}: {len(hits)} of {checked} input pins of {macros} macros have a reset in their combinational fan-in")
    sys.exit(1)
print(f"PASS macro reset fan-in {args.top}: {checked} input pins of {macros} macros, no reset in their combinational fan-in")
