#!/usr/bin/env python3
"""Write the top's bump map into the sign-off configurations as the static-drop sources.

The block is fed from a bump grid over it. Each rail's bumps stand 43.2 um apart in both directions on a
staggered grid (a row's bumps sit 21.6 um along from the row below), the two rails' grids 18.4 um
apart along a row, so every bump lies over the centre of an M9 strap of its rail. A 16 um pad feeds its
strap at three points, 6 um apart along it. Rows start 10.8 um above the die's south edge and the grid
takes every bump whose strap lies on the die and whose three points lie on the straps.

The straps follow the grid in flow/daroca_eps/pdn.tcl: M9 straps 2.0 um wide every 10.8 um, VSS centred
at 3.08 um, VDD at 6.28 um.

Usage: bump_map.py [--check] CONFIG.toml...   (--check exits 1 where a file differs from the map)
"""
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PITCH = 43.2
STAGGER = 21.6
ROW_START = 10.8
PAD = 16.0
POINT_STEP = 6.0
STRAP_PITCH = 10.8
STRAP_WIDTH = 2.0
FIRST_STRAP = {"VSS": 3.08, "VDD": 6.28}
# x of each rail's first bump in even rows; odd rows are shifted by the stagger
FIRST_BUMP = {"VDD": 6.28, "VSS": 24.68}
HEADER = "# bumps over the block, written by scripts/bump_map.py from the die in flow/daroca_eps/config.mk;"


def die_and_core():
    text = (PROJECT / "flow/daroca_eps/config.mk").read_text()
    die = [float(v) for v in re.search(r"^export DIE_AREA = (.*)$", text, re.M).group(1).split()]
    core = [float(v) for v in re.search(r"^export CORE_AREA = (.*)$", text, re.M).group(1).split()]
    return die, core


def bumps(rail, die, core):
    width, height = die[2], die[3]
    strap_low, strap_high = core[1], core[3]
    found = []
    row = 0
    while True:
        y = ROW_START + row * PITCH
        if y + PAD / 2 > height or y + POINT_STEP > strap_high:
            break
        if y - POINT_STEP >= strap_low and y - PAD / 2 >= 0:
            x = FIRST_BUMP[rail]
            if row % 2:
                x += STAGGER if x < STAGGER else -STAGGER
            # as in release 1.0, a bump stands wherever its strap lies on the die, so a pad at the east
            # edge may reach past it onto the chip around the block
            while x + STRAP_WIDTH / 2 <= width:
                index = (x - FIRST_STRAP[rail]) / STRAP_PITCH
                if abs(index - round(index)) > 1e-6:
                    raise SystemExit(f"bump_map: {rail} bump at x = {x:.2f} is over no {rail} strap")
                found.append((round(x, 2), round(y, 2)))
                x += PITCH
        row += 1
    return found


def block(die, core):
    lines = [
        HEADER,
        f"# each rail's bumps stand {PITCH} um apart on a staggered grid over every other M9 strap of that",
        f"# rail, rows from {ROW_START} um, and each {PAD:.0f} um pad feeds its strap at three points",
        "[power]",
    ]
    for rail in ("VDD", "VSS"):
        points = []
        for x, y in bumps(rail, die, core):
            for dy in (-POINT_STEP, 0.0, POINT_STEP):
                points.append(f'["M9", {x:.2f}, {y + dy:.1f}]')
        lines.append(f"sources.{rail} = [")
        for i in range(0, len(points), 6):
            lines.append("    " + ", ".join(points[i:i + 6]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(args):
    check = "--check" in args
    files = [a for a in args if a != "--check"]
    if not files:
        raise SystemExit(__doc__)
    die, core = die_and_core()
    text_block = block(die, core)
    differs = 0
    for name in files:
        path = Path(name)
        text = path.read_text()
        marks = [m.start() for m in re.finditer(r"^# bumps over the block", text, re.M)]
        if len(marks) != 1:
            raise SystemExit(f"bump_map: {name} has {len(marks)} bump-map blocks, wanted one")
        new = text[:marks[0]] + text_block
        if new != text:
            differs += 1
            if check:
                print(f"FAIL bump map {name}: its sources differ from the map of the outline in flow/daroca_eps/config.mk")
            else:
                path.write_text(new)
        elif check:
            print(f"PASS bump map {name}")
    for rail in ("VDD", "VSS"):
        print(f"bump_map: {rail} {len(bumps(rail, die, core))} bumps on a {die[2]:g} x {die[3]:g} um die")
    return 1 if check and differs else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
