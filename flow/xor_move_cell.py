# ------------------------------------------------------------------------------
# xor_move_cell.py    GDS copy with one cell moved
# ------------------------------------------------------------------------------
"""Usage: python3 flow/xor_move_cell.py [--shift-um DX] IN_GDS OUT_GDS

Moves the logic cell nearest the middle of the top cell by DX to the east,
one placement site by default, and writes the copy for the XOR's fault run.
"""

import argparse
import re
import sys

import klayout.db as db

TOP_CELL = "ddu"
SITE_UM = 0.054

LOGIC_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="GDS copy with one cell moved")
    parser.add_argument("--shift-um", type=float, default=SITE_UM)
    parser.add_argument("in_gds")
    parser.add_argument("out_gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.in_gds)
    top = layout.cell(TOP_CELL)
    if top is None:
        sys.exit(f"xor_move_cell: {args.in_gds} has no cell {TOP_CELL}")

    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not LOGIC_CELL.search(name) or PHYSICAL_CELL.match(name):
            continue
        distance = instance.bbox().center().distance(middle)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        sys.exit(f"xor_move_cell: {args.in_gds} holds no logic cell under {TOP_CELL}")

    instance = chosen[1]
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.shift_um, 0.0))
    print(f"Moved {instance.cell.name} from {before} to {instance.dcplx_trans}")

    layout.write(args.out_gds)


if __name__ == "__main__":
    main()
