"""Put a hardened block's GDS into its parent's GDS, cell for cell as the block's own file has it.

The parent's GDS is streamed with the block's cell left empty. A cell of the parent that has the
name of one of the block's own cells but is not a kit cell is renamed first, and the block's copies
of the kit cells are left empty, so that reading the block adds no second copy of a kit cell and
merges no two different drawings under one name.
"""
import argparse
import re

import klayout.db as db

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fake")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    block = db.Layout()
    block.read(args.block_gds)
    if top.cell(args.top) is None or top.cell(args.block) is None:
        raise SystemExit(f"FAIL {args.top_gds}: no cell {args.top} or {args.block}")
    if block.cell(args.block) is None:
        raise SystemExit(f"FAIL {args.block_gds}: no cell {args.block}")
    if not top.cell(args.block).is_empty():
        raise SystemExit(f"FAIL {args.top_gds}: cell {args.block} is not empty")

    below = [block.cell(index) for index in block.cell(args.block).called_cells()]
    own = {cell.name for cell in below if not KIT_CELL.search(cell.name)}

    renamed = 0
    for cell in top.each_cell():
        if cell.name in own:
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1

    cleared = 0
    for cell in below:
        if KIT_CELL.search(cell.name) and top.cell(cell.name) is not None:
            cell.clear()
            cleared += 1
    block.write(args.work)
    top.read(args.work)

    top.write(args.output)
    print(f"{args.output}: {args.block} merged; {renamed} cells of {args.top} renamed, "
          f"{cleared} kit cells taken from {args.top}'s own copies")


if __name__ == "__main__":
    main()
