#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

SLVT_LIMIT = 28.0
CHANNEL_LIMIT = 12.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--slice-lef", help="abstract of the slice, for the channels at the top")
args = parser.parse_args()

top_layer = tomllib.load(open(args.limits, "rb"))["routing"]["top_layer"]
top_level = int(top_layer[1:])

# components and the layers of signal wires
units = 1000.0
components = []
layers = {}
section = None
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        components.append((words[1], words[2], placed.groups() if placed else None))
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b", line):
            layers[layer] = layers.get(layer, 0) + 1

misses = 0


def verdict(name, ok, detail):
    global misses
    print(f"  {'ok' if ok else 'MISS':4} {name:15} {detail}")
    misses += 0 if ok else 1


# SLVT share of the logic cells
cells = [master for name, master, placed in components if master.split("_ASAP7_75t_")[-1] in ("R", "L", "SL")
         and "_ASAP7_75t_" in master and not PHYSICAL_CELLS.match(master)]
slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
share = 100.0 * slvt / len(cells) if cells else 100.0
verdict("slvt_share", cells and share <= SLVT_LIMIT, f"{share:.1f}% of {len(cells)} cells ({slvt} SLVT), limit {SLVT_LIMIT:.0f}%")

# channels between the slices, west to east
if args.slice_lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.slice_lef).read())
    width, height = float(size.group(1)), float(size.group(2))
    slices = []
    for name, master, placed in components:
        if master == "eps_slice" and placed:
            x = int(placed[0]) / units
            turned = placed[2] in ("E", "W", "FE", "FW")
            slices.append((x, x + (height if turned else width), name))
    slices.sort()
    channels = [east[0] - west[1] for west, east in zip(slices, slices[1:])]
    detail = ", ".join(f"{channel:.3f}" for channel in channels) + " um"
    verdict("channels", len(slices) == 4 and all(0 <= channel <= CHANNEL_LIMIT for channel in channels),
            f"{len(slices)} slices, channels {detail}, limit {CHANNEL_LIMIT:.0f} um")

# signal routing layers
if layers:
    used = sorted(layers, key=lambda layer: int(layer[1:]))
    above = [layer for layer in used if int(layer[1:]) > top_level]
    verdict("signal_layers", not above, f"{used[0]} to {used[-1]} used, limit M1 to {top_layer}")
else:
    verdict("signal_layers", False, "no routing yet")

if misses:
    print(f"FAIL design metrics {args.level}: {misses} misses in {args.def_file}")
    sys.exit(1)
print(f"PASS design metrics {args.level}: {args.def_file}")
