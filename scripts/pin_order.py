#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("south", "east", "north", "west", "inside")

# (x, y) -> (x, y) for each DEF orientation, before the offset
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL pin order {args.def_file}: {message}")
    sys.exit(1)


# header and the PINS section, as one token stream
units = None
die = None
design = None
declared = None
tokens = []
with open(args.def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "PINS":
            declared = int(words[1])
            for line in lines:
                if line.split()[:2] == ["END", "PINS"]:
                    break
                tokens.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            break
if units is None or die is None:
    fail("no UNITS or DIEAREA ahead of the pins")
if declared is None:
    fail("no PINS section")


# the first count numbers from the bracket after start, past any MASK or SPACING ahead of it
def numbers_after(words, start, count):
    opening = words.index("(", start)
    values = [word for word in words[opening:] if word not in "()"][:count]
    return [int(value) for value in values]


# one record per pin statement; a pin may hold several ports, each with its own shapes and location
pins = []
statement = []
for token in tokens:
    if token == ";":
        if statement:
            pins.append(statement)
        statement = []
    else:
        statement.append(token)
if statement:
    fail("the PINS section ends inside a pin")
if len(pins) != declared:
    fail(f"PINS declares {declared} pins, the section holds {len(pins)}")

rows = []
for words in pins:
    if words[0] != "-":
        fail(f"unreadable pin statement at '{' '.join(words[:6])}'")
    name = words[1]
    direction = "inout"
    ports = [[]]
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                direction = words[index + 2].lower()
            elif keyword == "PORT" and ports[-1]:
                ports.append([])
            elif keyword == "LAYER":
                ports[-1].append(("shape", words[index + 2], numbers_after(words, index + 3, 4)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = numbers_after(words, index + 2, 2)
                orient = words[words.index(")", index + 2) + 1]
                ports[-1].append(("place", (x, y), orient))
    for port in ports:
        shapes = [item for item in port if item[0] == "shape"]
        places = [item for item in port if item[0] == "place"]
        if not shapes:
            fail(f"pin {name} has no shape")
        if not places:
            fail(f"pin {name} is not placed")
        (_, (x0, y0), orient) = places[0]
        if orient not in ORIENTS:
            fail(f"pin {name} has the orientation {orient}")
        for _, layer, (x1, y1, x2, y2) in shapes:
            corners = [ORIENTS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
            left = min(x for x, y in corners) + x0
            right = max(x for x, y in corners) + x0
            bottom = min(y for x, y in corners) + y0
            top = max(y for x, y in corners) + y0
            if bottom <= die[1]:
                edge = "south"
            elif right >= die[2]:
                edge = "east"
            elif top >= die[3]:
                edge = "north"
            elif left <= die[0]:
                edge = "west"
            else:
                edge = "inside"
            rows.append((edge, name, direction, layer, (left + right) / 2 / units, (bottom + top) / 2 / units))


# south and north run west to east, east and west south to north; supply straps inside the outline last
def along(row):
    edge, name, direction, layer, x, y = row
    if edge in ("south", "north"):
        return (EDGES.index(edge), x, y)
    return (EDGES.index(edge), y, x)


rows.sort(key=along)
with open(args.output, "w") as out:
    out.write(f"# {design}: {declared} pins, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
              "centres in um from the lower left corner\n")
    out.write(f"{'edge':<7} {'order':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x':>9} {'y':>9}\n")
    position = {}
    for edge, name, direction, layer, x, y in rows:
        position[edge] = position.get(edge, 0) + 1
        out.write(f"{edge:<7} {position[edge]:>5}  {name:<24} {direction:<9} {layer:<5} {x:>9.3f} {y:>9.3f}\n")

counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
print(f"pin order {design}: {declared} pins, {len(rows)} shapes ({counts})")
