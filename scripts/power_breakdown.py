#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

from netlist import Graph, liberty_cells, read_netlist

MEMORIES = re.compile(r"^(fakeram|fakeregfile)")
SLICE = "eps_slice"
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("taps", "endcaps", "decap", "fill", "memories", "slices")

# cells added after synthesis, by the prefix of their instance names, and the part of the power
# table that each falls in
ADDED = [
    ("spares", r"^spare_", "spares"),
    ("clock tree, memory clock buffers", r"^clkbuf_memory_", "clock network, tree buffers and inverters"),
    ("clock tree, delay buffers", r"^clkdelay_", "clock network, tree buffers and inverters"),
    ("clock tree, tree builder", r"^(clkbuf|clkload)_", "clock network, tree buffers and inverters"),
    ("hold buffers, closure rounds", r"^hold_(slow|port)_hold", "buffers after synthesis, hold"),
    ("hold buffers, repair", r"^hold\d", "buffers after synthesis, hold"),
    ("port buffers", r"^(input|output)\d+$", "buffers after synthesis, ports"),
    ("scan buffers and gates", r"^scan_", "buffers after synthesis, scan"),
    ("repair, rebuffering", r"^rebuffer\d", "buffers after synthesis, repair"),
    ("repair, slew and load", r"^load_slew\d", "buffers after synthesis, repair"),
    ("repair, wire length", r"^max_length\d", "buffers after synthesis, repair"),
    ("repair, other buffers", r"^(split|wire)\d", "buffers after synthesis, repair"),
    ("repair, remapped logic", r"^remap\d", "combinational logic"),
]
PART = {kind: part for kind, _, part in ADDED}
PART.update({"clock gates": "clock network, clock gates", "synthesized logic": "combinational logic",
             "tie cells": "tie cells", "memories": "memories, Liberty", "other": "other"})
LOGIC = {"synthesized logic", "repair, remapped logic"}
ORDER = [
    "clock network, tree buffers and inverters", "clock network, clock gates", "clock network, flip-flop clock pins",
    "registers", "combinational logic", "buffers after synthesis, repair", "buffers after synthesis, hold",
    "buffers after synthesis, ports", "buffers after synthesis, scan", "tie cells", "spares", "other",
    "memories, Liberty", "memories, power.macro_mw", "slices, each at its own run's power",
    "top wires driven by the slices' outputs",
]

# pins that carry no function: clocks, scan and test inputs
QUIET_PINS = {"CLK", "SI", "SE", "clk", "rclk", "wclk"}
SINKS = {"registers", "clock gates", "memories"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--power", required=True, help="table of scripts/power_breakdown.tcl")
parser.add_argument("--run", required=True, help="the sign-off run whose power is split")
parser.add_argument("--synth", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limits", required=True, help="limits that hold power.macro_mw")
parser.add_argument("--cells", nargs="+", required=True, help="Liberty of the cells and memories")
parser.add_argument("--slice-lib", help="the slice's view, at the top")
parser.add_argument("--slice-run", help="the slice's sign-off run, at the top")
parser.add_argument("--layout-report", help="a whole run's report.json, for the figures that a run of power alone lacks")
args = parser.parse_args()

directions, sequential = liberty_cells(args.cells)
if args.slice_lib:
    directions.update(liberty_cells([args.slice_lib])[0])
figures = json.load(open(args.layout_report))["figures"] if args.layout_report else {}
figures.update(json.load(open(f"{args.run}/report.json"))["figures"])
macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]


def plain(name):
    return name.replace("\\", "")


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return THRESHOLDS[match.group(1)] if match else None


def kind_of(name, master, synthesized):
    if re.match(r"^(FILLER|DECAP)", master):
        return "decap" if master.startswith("DECAP") else "fill"
    if master.startswith("TAPCELL"):
        return "endcaps" if name.startswith("PHY_EDGE_ROW") else "taps"
    if MEMORIES.match(master):
        return "memories"
    if master == SLICE:
        return "slices"
    for kind, pattern, _ in ADDED:
        if re.match(pattern, name):
            return kind
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master in sequential:
        return "registers"
    if name in synthesized:
        return "synthesized logic"
    return "other"


# a unit is the first instance name of the RTL below the level; the level's own registers (the
# slice's input registers) form one of their own
def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else "input registers"


def verilog_cells(path):
    module = read_netlist([path])[args.level]
    return module, {name: cell for cell, name, _ in module.instances}


# the units whose registers, clock gates and memories each logic cell feeds through logic and
# buffers; a cell that feeds none (only ports or the slices) takes the units that feed it
def cone_units(module, cell_kinds):
    graph = Graph(module, directions)
    driven = defaultdict(list)
    fed = defaultdict(list)
    for net, drivers in graph.drivers.items():
        for inst, _ in drivers:
            driven[inst].append(net)
    for net, loads in graph.loads.items():
        for inst, pin in loads:
            if pin not in QUIET_PINS:
                fed[inst].append(net)

    def loads_of(inst):
        units, cells = set(), []
        for net in driven[inst]:
            for load, pin in graph.loads.get(net, []):
                kind = cell_kinds.get(load)
                if pin in QUIET_PINS or kind in (None, "slices", "spares"):
                    continue
                if kind in SINKS:
                    units.add(unit_of(load))
                else:
                    cells.append(load)
        return units, cells

    def drivers_of(inst):
        units, cells = set(), []
        for net in fed[inst]:
            for driver, _ in graph.drivers.get(net, []):
                kind = cell_kinds.get(driver)
                if kind in SINKS:
                    units.add(unit_of(driver))
                elif kind not in (None, "slices", "spares", "tie cells"):
                    cells.append(driver)
        return units, cells

    def cones(start, step):
        found = {}
        for root in start:
            stack = [(root, False)]
            while stack:
                inst, done = stack.pop()
                if done:
                    units, cells = step(inst)
                    for other in cells:
                        units |= found[other]
                    found[inst] = frozenset(units)
                elif inst not in found:
                    # a cell met again while still open closes a loop, and adds nothing
                    found[inst] = frozenset()
                    stack.append((inst, True))
                    stack.extend((other, False) for other in step(inst)[1] if other not in found)
        return found

    logic = [inst for inst, kind in cell_kinds.items() if kind in LOGIC]
    ahead = cones(logic, loads_of)
    behind = cones([inst for inst in logic if not ahead[inst]], drivers_of)
    return {inst: ahead[inst] or behind[inst] or frozenset(["ports only"]) for inst in logic}


synth_module, synth_cells = verilog_cells(args.synth)
final_module, final_cells = verilog_cells(f"{args.run}/layout/final.v")

# components, and every net with its pins and routed length, from the final DEF
components = {}
nets = {}
section = None
units = 1000.0
statement = []
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] in ("COMPONENTS", "NETS") and section is None:
        section = words[0]
    elif words[0] == "END" and words[1:2] == [section]:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        components[plain(words[1])] = words[2]
    elif section == "NETS":
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        head, _, routing = " ".join(statement).partition("+ ROUTED")
        statement = []
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        length = 0
        for segment in re.split(r"\bNEW\b", routing):
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None:
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        nets[plain(head.split()[1])] = (pins, length / units)

kinds = {name: kind_of(name, master, synth_cells) for name, master in components.items()}
placed = [name for name, kind in kinds.items() if kind not in PHYSICAL]
synth_kinds = {name: kind_of(name, cell, synth_cells) for name, cell in synth_cells.items()}
final_kinds = {name: kinds.get(name) or kind_of(name, cell, synth_cells) for name, cell in final_cells.items()}
owners = cone_units(final_module, final_kinds)
synth_owners = cone_units(synth_module, synth_kinds)
kept_logic = [name for name, kind in final_kinds.items() if kind == "synthesized logic" and name in synth_owners]
agree = sum(1 for name in kept_logic if owners[name] == synth_owners[name])

# power of each cell, in mW
power = {}
with open(args.power) as table:
    next(table)
    for line in table:
        name, cell, *values = line.rstrip("\n").split("\t")
        power[plain(name)] = (cell, *(float(value) * 1e3 for value in values))

# count, internal, switching, leakage, and power that sign-off adds beyond the cells' own
rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
leakage = defaultdict(lambda: [0, 0.0])
added_power = defaultdict(float)
spare_clock_pins = 0.0


def add(part, count, *values):
    for index, value in enumerate((count, *values)):
        rows[part][index] += value


for name, (cell, internal, switching, leak, clock_pin) in power.items():
    kind = kinds.get(name) or final_kinds.get(name) or "other"
    if threshold(cell):
        leakage[threshold(cell)][0] += 1
        leakage[threshold(cell)][1] += leak
    added_power[kind] += internal + switching + leak
    if kind == "registers":
        add("clock network, flip-flop clock pins", 0, clock_pin)
        add("registers", 1, internal - clock_pin, switching, leak)
    elif kind == "slices":
        add("top wires driven by the slices' outputs", 0, internal, switching, leak)
    else:
        add(PART.get(kind, "other"), 1, internal, switching, leak)
    if kind == "spares":
        spare_clock_pins += clock_pin
    if kind == "memories":
        add("memories, power.macro_mw", 0, 0.0, 0.0, 0.0, macro_mw.get(cell, 0.0))
    if kind in LOGIC:
        for unit in owners[name]:
            for index, value in enumerate((1.0, internal, switching, leak)):
                by_unit[unit][index] += value / len(owners[name])

if args.slice_run:
    slice_mw = json.load(open(f"{args.slice_run}/report.json"))["figures"]["power_mw"]
    count = sum(1 for kind in kinds.values() if kind == "slices")
    add("slices, each at its own run's power", count, 0.0, 0.0, 0.0, count * slice_mw)


def total_of(values):
    return sum(values[1:])


total = sum(total_of(values) for values in rows.values())
print(f"power breakdown of {args.level} from the sign-off run {args.run}")
print(f"  typical corner, extracted wires, the workload's activity at a clk period of {figures.get('period_ns')} ns")
print(f"  {'part':<42} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
for part in [part for part in ORDER if part in rows] + sorted(set(rows) - set(ORDER)):
    values = rows[part]
    split = "" if values[4] else f"{values[1]:>9.3f} {values[2]:>9.3f} {values[3]:>8.3f}"
    print(f"  {part:<42} {values[0] or '':>6} {split:>28} {total_of(values):>9.3f} {100 * total_of(values) / total:>5.1f}%")
print(f"  {'sum':<42} {'':>6} {'':>28} {total:>9.3f}")
# a top's run counts each slice at its own run's power only where that run was whole
slices = total_of(rows["slices, each at its own run's power"]) if args.slice_run else 0.0
if slices:
    print(f"  {'sum without the slices':<42} {'':>6} {'':>28} {total - slices:>9.3f}")
def difference(value):
    return f"{round(value - figures['power_mw'], 3) + 0.0:+.3f} mW"


if "power_mw" not in figures:
    print(f"  sign-off power_mw: not in {args.run}/report.json")
elif slices:
    print(f"  sign-off power_mw {figures['power_mw']:.3f}: the sum {difference(total)} from it, "
          f"the sum without the slices {difference(total - slices)}")
else:
    print(f"  sign-off power_mw {figures['power_mw']:.3f}: the sum {difference(total)} from it")
print(f"  of the spares, their flip-flops' clock pins {spare_clock_pins:.3f} mW")

# memory clock pins: two transitions of a pin make one clocked cycle
activity = {}
for line in open(f"{args.run}/activity/activity.tcl"):
    match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
    if match:
        activity[plain(match.group(1))] = float(match.group(2))
if "period_ns" not in figures:
    sys.exit(f"FAIL power breakdown: no period_ns in {args.run}/report.json")
cycles_per_second = 1e9 / figures["period_ns"]
groups = defaultdict(list)
for name, master in components.items():
    if not MEMORIES.match(master):
        continue
    for pin in ("clk", "wclk", "rclk"):
        key = f"{name}.{pin}"
        if key not in activity and master.startswith("fakeregfile") == (pin == "clk"):
            continue
        if key not in activity:
            sys.exit(f"FAIL power breakdown: no activity for the memory clock pin {key}")
        group = re.sub(r"\d+", "N", name.rsplit(".", 1)[0])
        groups[(master, group, pin)].append(activity[key] / cycles_per_second / 2)
print("memory clock pins, clocked cycles per cycle of clk on the workload")
print(f"  {'memories':<44} {'pin':<5} {'pins':>5} {'each, mean':>11} {'all':>7}")
clocked = 0.0
for (master, group, pin), values in sorted(groups.items()):
    clocked += sum(values)
    print(f"  {group + ' (' + master + ')':<44} {pin:<5} {len(values):>5} {sum(values) / len(values):>11.3f} {sum(values):>7.2f}")
pins = sum(len(values) for values in groups.values())
print(f"  {'every memory clock pin':<50} {pins:>5} {clocked / pins if pins else 0:>11.3f} {clocked:>7.2f}")

print(f"combinational logic by unit: {len(kept_logic)} synthesized cells kept, {agree} of them in the same units' cones in the synthesized netlist")
logic_total = sum(total_of(values) for values in by_unit.values())
for unit in sorted(by_unit, key=lambda unit: -total_of(by_unit[unit])):
    cells, internal, switching, leak = by_unit[unit]
    print(f"  {unit:<18} {cells:>8.1f} cells {internal:>8.3f} {switching:>8.3f} {leak:>7.3f} {total_of(by_unit[unit]):>8.3f} mW {100 * total_of(by_unit[unit]) / logic_total:>5.1f}%")
shared = Counter(len(units) for units in owners.values())
print(f"  cells in the cones of one unit {shared[1]}, of two {shared[2]}, of three or more {sum(v for k, v in shared.items() if k >= 3)}")

print("leakage of the standard cells by threshold")
leakage_total = sum(leak for _, leak in leakage.values())
for name in ("LVT", "RVT", "SLVT"):
    count, leak = leakage[name]
    print(f"  {name:<5} {count:>6} cells {leak:>8.3f} mW {100 * leak / leakage_total:>5.1f}%")
print(f"  all   {sum(count for count, _ in leakage.values()):>6} cells {leakage_total:>8.3f} mW")

print("cells added after synthesis, the routed length of the nets they drive, and their power")
length = defaultdict(float)
for pins, net_length in nets.values():
    for inst, pin in pins:
        if kinds.get(inst) in PART and directions.get(components[inst], {}).get(pin) == "output":
            length[kinds[inst]] += net_length
for kind, _, _ in ADDED:
    count = sum(1 for other in kinds.values() if other == kind)
    print(f"  {kind:<34} {count:>6} cells {length[kind]:>10.1f} um {added_power[kind]:>8.3f} mW")
print(f"  every signal net {sum(net_length for _, net_length in nets.values()):.1f} um (sign-off wire_length_um {figures.get('wire_length_um')})")

print("cells, synthesized and final")
macros = sum(1 for cell in synth_cells.values() if MEMORIES.match(cell) or cell == SLICE)
kept = [name for name in synth_cells if name in components]
gone = [name for name in synth_cells if name not in components]
same = sum(1 for name in kept if components[name] == synth_cells[name]) - macros
scan = sum(1 for name in kept if components[name] != synth_cells[name] and components[name].startswith("SDF"))
other_threshold = sum(1 for name in kept if components[name] != synth_cells[name] and not components[name].startswith("SDF")
                      and components[name].rsplit("_", 1)[0] == synth_cells[name].rsplit("_", 1)[0])
gone_ties = sum(1 for name in gone if synth_cells[name].startswith("TIE"))
print(f"  synthesized {len(synth_cells) - macros} standard cells and {macros} macros")
print(f"  kept {len(kept) - macros}: same cell {same}, scan flip-flop {scan}, other threshold {other_threshold}, "
      f"other size or function {len(kept) - macros - same - scan - other_threshold}")
print(f"  gone {len(gone)}: tie cells {gone_ties}, logic {len(gone) - gone_ties}")
final_counts = Counter(kinds[name] for name in placed)
for kind in ["synthesized logic", "registers", "clock gates", "tie cells"] + [kind for kind, _, _ in ADDED] + ["other"]:
    print(f"  final {kind:<34} {final_counts[kind]:>6}")
print(f"  final standard cells {len(placed)} (sign-off placed_cells {figures.get('placed_cells')})")
physical = Counter(kinds.values())
print("  beside them: " + ", ".join(f"{kind} {physical[kind]}" for kind in PHYSICAL if physical[kind]))
