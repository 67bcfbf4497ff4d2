#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r"^(?P<instance>.+)/(?P<port>\w+)\[(?P<bit>\d+)\]$")

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--work", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--libraries", nargs="+", required=True, help="cell libraries and macro models, read as black boxes")
parser.add_argument("--boxes", nargs="*", default=[], help="modules of the sources kept as black boxes")
parser.add_argument("--model", required=True, help="simulation model of the macro behind the pin")
parser.add_argument("--model-top", required=True)
parser.add_argument("--pin", required=True, help="macro input pin that carries the changed value, INSTANCE/PORT[BIT]")
parser.add_argument("--read-port", required=True, help="the macro's read-data port")
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(reason):
    print(f"FAIL mutant cone {args.label}: {reason}")
    sys.exit(1)


def run_yosys(script, name):
    log = work / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run([args.yosys, "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"yosys stopped on {name}, see {log}")


def read_json(path, top):
    modules = json.load(open(path))["modules"]
    if top not in modules:
        fail(f"no module {top} in {path}")
    return modules, modules[top]


def cell_pins(modules, cell):
    # single-bit gates carry their directions; black boxes take them from their own definitions
    directions = cell.get("port_directions") or {}
    if not directions and cell["type"] in modules:
        directions = {name: port["direction"] for name, port in modules[cell["type"]]["ports"].items()}
    if not directions:
        fail(f"cell type {cell['type']} has no port directions")
    inputs = [bit for name, bits in cell["connections"].items() if directions.get(name) == "input" for bit in bits]
    outputs = [bit for name, bits in cell["connections"].items() if directions.get(name) != "input" for bit in bits]
    return inputs, outputs


def reach(modules, module, start):
    # every cell passes a changed input to all of its outputs, so black boxes are taken whole
    readers = defaultdict(list)
    for cell in module["cells"].values():
        inputs, outputs = cell_pins(modules, cell)
        for bit in inputs:
            if isinstance(bit, int):
                readers[bit].append(outputs)
    seen = set(start)
    queue = list(start)
    while queue:
        bit = queue.pop()
        for outputs in readers[bit]:
            for out in outputs:
                if isinstance(out, int) and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return seen


match = PIN.match(args.pin)
if not match:
    fail(f"cannot read pin {args.pin}")
instance, port, bit = match["instance"], match["port"], int(match["bit"])

# the macro's model: the changed write-data bit reaches only the same bit of its read data
model_json = work / "model.json"
run_yosys(f"read_verilog {args.model}; hierarchy -top {args.model_top}; proc; memory -nomap; memory_map; opt_clean; "
          f"techmap; opt_clean; write_json {model_json}", "model")
modules, model = read_json(model_json, args.model_top)
ports = model["ports"]
for name in (port, args.read_port):
    if name not in ports:
        fail(f"model {args.model_top} has no port {name}")
if bit >= len(ports[port]["bits"]):
    fail(f"model {args.model_top} has no bit {bit} on {port}")
seen = reach(modules, model, [ports[port]["bits"][bit]])
model_hits = [f"{name}[{index}]" for name, info in ports.items() if info["direction"] == "output"
              for index, net in enumerate(info["bits"]) if net in seen]
print(f"  model {args.model_top}: {port}[{bit}] reaches {', '.join(model_hits) or 'no output'}")
model_ok = model_hits == [f"{args.read_port}[{bit}]"]

# the design: that read-data bit reaches no output port through any cell, register or macro
design_json = work / "design.json"
boxes = " ".join(f"--blackboxed-module {box}" for box in args.boxes)
libraries = " ".join(f"read_liberty -lib {path};" if ".lib" in path else f"read_verilog -lib {path};" for path in args.libraries)
run_yosys(f"{libraries} read_slang {boxes} --top {args.top} {' '.join(args.files)}; hierarchy -top {args.top}; proc; "
          f"flatten; opt_clean; techmap; opt_clean; write_json {design_json}", "design")
modules, design = read_json(design_json, args.top)
macro = design["cells"].get(instance)
if macro is None:
    fail(f"no instance {instance} in {args.top}")
if port not in macro["connections"] or args.read_port not in macro["connections"]:
    fail(f"instance {instance} has no port {port} or {args.read_port}")
start = macro["connections"][args.read_port][bit]
if not isinstance(start, int):
    fail(f"{instance}/{args.read_port}[{bit}] is tied to {start}")
seen = reach(modules, design, [start])
hits = [f"{name}[{index}]" for name, info in design["ports"].items() if info["direction"] == "output"
        for index, net in enumerate(info["bits"]) if net in seen]
cells = sum(1 for cell in design["cells"].values() if any(net in seen for net in cell_pins(modules, cell)[0]))
print(f"  {args.top}: {instance}/{args.read_port}[{bit}] reaches {len(seen) - 1} other nets, {cells} cells "
      f"and {len(hits)} output port bits{': ' + ', '.join(hits[:8]) if hits else ''}")

if not model_ok:
    fail(f"{port}[{bit}] of {args.model_top} reaches {', '.join(model_hits) or 'no output'}, not only {args.read_port}[{bit}]")
if hits:
    fail(f"{instance}/{args.read_port}[{bit}] reaches {len(hits)} output port bits of {args.top}")
print(f"PASS mutant cone {args.label}: a change at {args.pin} reaches no output port of {args.top}")
