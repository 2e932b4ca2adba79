# ------------------------------------------------------------------------------
# xor_base.py    XOR of two layouts below M1
# ------------------------------------------------------------------------------
"""Usage: python3 flow/xor_base.py [--layer-map LYP] [--threads N] A_GDS B_GDS REPORT

Ends with one line, XOR PASS or XOR FAIL, and exits non-zero on FAIL.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_CELL = "ddu"
TILE_UM = 20.0
LISTED_DIFFERENCES = 5

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_MAP = f"{FLOW_HOME}/platforms/asap7/KLayout/asap7.lyp"

# Layers below M1, named as in the kit's layer properties. The tech LEF
# stacks the wells, Gate, Active and the Vt implants under V0, and V0 under
# M1. The cell outline goes with them because it moves with every cell.
BASE_LAYERS = [
    (1,   0,   "well drawing"),
    (1,   251, "well pin"),
    (2,   0,   "fin drawing"),
    (3,   251, "P_SUB pin"),
    (7,   0,   "Gate drawing"),
    (7,   2,   "Gate label"),
    (7,   3,   "Gate net"),
    (7,   251, "Gate pin"),
    (8,   0,   "Dummy drawing"),
    (10,  0,   "GCut drawing"),
    (11,  0,   "Active drawing"),
    (12,  0,   "Nselect drawing"),
    (13,  0,   "Pselect drawing"),
    (16,  0,   "LIG drawing"),
    (16,  2,   "LIG label"),
    (16,  3,   "LIG net"),
    (16,  4,   "LIG blockage"),
    (16,  251, "LIG pin"),
    (17,  0,   "LISD drawing"),
    (17,  2,   "LISD label"),
    (17,  3,   "LISD net"),
    (17,  4,   "LISD blockage"),
    (17,  251, "LISD pin"),
    (18,  0,   "V0 drawing"),
    (18,  4,   "V0 blockage"),
    (18,  251, "V0 PIN"),
    (88,  0,   "SDT drawing"),
    (88,  4,   "SDT blockage"),
    (97,  0,   "SLVT drawing"),
    (98,  0,   "LVT drawing"),
    (99,  0,   "SRAMDRC drawing"),
    (100, 0,   "BOUNDARY drawing"),
    (110, 0,   "SRAMVT drawing"),
]
BASE_NUMBERS = {layer for layer, _, _ in BASE_LAYERS}

# M1 to M9 and V1 to V9, text and die area
UPPER_NUMBERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 101, 235}


class CheckError(Exception):
    pass


# ==============================================================================
# Layer map
# ==============================================================================

def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {path} is unreadable ({error})")

    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source")
        if source is None:
            continue
        match = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", source)
        if not match:
            raise CheckError(f"layer map {path}: source '{source}' is not LAYER/DATATYPE")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())
    if not names:
        raise CheckError(f"layer map {path} holds no layers")
    return names


def check_layer_map(names, path):
    problems = []
    for layer, datatype, name in BASE_LAYERS:
        found = names.get((layer, datatype))
        if found != name:
            problems.append(f"{layer}/{datatype} is '{found}' there, listed here as '{name}'")

    listed = {(layer, datatype) for layer, datatype, _ in BASE_LAYERS}
    for (layer, datatype), name in sorted(names.items()):
        if (layer, datatype) not in listed and layer not in UPPER_NUMBERS:
            problems.append(f"{layer}/{datatype} '{name}' is neither listed below M1 nor known above it")

    if problems:
        raise CheckError(f"layer map {path}: " + "; ".join(problems))


# ==============================================================================
# Layouts
# ==============================================================================

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} is unreadable ({error})")
    top = layout.cell(TOP_CELL)
    if top is None:
        raise CheckError(f"{path} has no cell {TOP_CELL}")
    return layout, top


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return pairs


def compared_pairs(pairs_a, pairs_b, names):
    present = set(pairs_a) | set(pairs_b)
    compared = {pair for pair in present if pair[0] in BASE_NUMBERS}

    # A layer that the map does not name can't be shown to lie above M1, so
    # it is compared as well
    compared |= {pair for pair in present if pair[0] not in UPPER_NUMBERS and pair not in names}
    return sorted(compared)


def shapes_on(layout, top, pairs, pair):
    index = pairs.get(pair)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def text_set(texts):
    return {(text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each()}


# Abstract-only cells such as the SRAM macros carry no geometry in the GDS,
# so their placements stand in for an XOR
def black_box_placements(layout, top):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    placements = set()
    if not empty:
        return placements
    instances = top.begin_instances_rec()
    instances.targets = empty
    while not instances.at_end():
        trans = instances.trans() * instances.inst_trans()
        placements.add((instances.inst_cell().name, str(trans)))
        instances.next()
    return placements


def xor_region(region_a, region_b, dbu, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", region_a)
    processor.input("b", region_b)
    difference = db.Region()
    processor.output("difference", difference)

    # Every shape that touches a tile is read whole, so clipping the XOR to
    # the tile loses nothing at tile borders
    processor.queue("_output(difference, a ^ b)")
    processor.execute("base-layer XOR")
    return difference.merged()


# ==============================================================================
# Comparison and report
# ==============================================================================

def compare(args, lines):
    names = read_layer_map(args.layer_map)
    check_layer_map(names, args.layer_map)

    layout_a, top_a = read_layout(args.a_gds)
    layout_b, top_b = read_layout(args.b_gds)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    dbu = layout_a.dbu

    lines.append(f"A      {args.a_gds}")
    lines.append(f"B      {args.b_gds}")
    lines.append(f"Map    {args.layer_map}")
    lines.append(f"Top    {TOP_CELL}, flattened, {TILE_UM:g} um tiles on {args.threads} threads")
    lines.append("")
    lines.append(f"{'Layer':<9}{'Name':<20}{'Shapes A':>11}{'Shapes B':>11}{'XOR um2':>12}{'XOR polys':>11}  Result")

    pairs_a = layer_pairs(layout_a)
    pairs_b = layer_pairs(layout_b)
    compared = compared_pairs(pairs_a, pairs_b, names)
    failed = []
    details = []
    for pair in compared:
        region_a, texts_a = shapes_on(layout_a, top_a, pairs_a, pair)
        region_b, texts_b = shapes_on(layout_b, top_b, pairs_b, pair)
        count_a = region_a.count() + texts_a.count()
        count_b = region_b.count() + texts_b.count()
        difference = xor_region(region_a, region_b, dbu, args.threads)

        problems = []
        if not difference.is_empty():
            problems.append("XOR not empty")
        if count_a != count_b:
            problems.append("shape count differs")
        if (texts_a.count() or texts_b.count()) and text_set(texts_a) != text_set(texts_b):
            problems.append("texts differ")
        if (count_a or count_b) and (pair not in pairs_a or pair not in pairs_b):
            problems.append(f"only in {'A' if pair in pairs_a else 'B'}")

        name = names.get(pair, "not in layer map")
        label = f"{pair[0]}/{pair[1]}"
        area = difference.area() * dbu * dbu
        result = ", ".join(problems) if problems else "identical"
        lines.append(f"{label:<9}{name:<20}{count_a:>11}{count_b:>11}{area:>12.4f}{difference.count():>11}  {result}")
        if problems:
            failed.append(f"{label} {name}")
            for polygon in list(difference.each())[:LISTED_DIFFERENCES]:
                box = polygon.bbox()
                details.append(f"{label:<9}({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                               f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    absent = [f"{layer}/{datatype}" for layer, datatype, _ in BASE_LAYERS if (layer, datatype) not in compared]
    lines.append("")
    lines.append(f"Absent from both: {' '.join(absent) if absent else 'none'}")
    skipped = sorted(pair for pair in set(pairs_a) | set(pairs_b) if pair not in compared)
    lines.append(f"Above M1, not compared: {' '.join(f'{layer}/{datatype}' for layer, datatype in skipped)}")

    boxes_a = black_box_placements(layout_a, top_a)
    boxes_b = black_box_placements(layout_b, top_b)
    if boxes_a != boxes_b:
        for cell, trans in sorted(boxes_a ^ boxes_b)[:LISTED_DIFFERENCES]:
            details.append(f"{'macro':<9}{cell} at {trans} only in {'A' if (cell, trans) in boxes_a else 'B'}")
    lines.append(f"Black-box instances: {len(boxes_a)} in A, {len(boxes_b)} in B, "
                 f"{'same placements' if boxes_a == boxes_b else 'placements differ'}")

    if details:
        lines.append("")
        lines.append("First differences:")
        lines.extend(details)

    if not compared:
        raise CheckError("no base layer found in either layout")
    lines.append("")
    if failed or boxes_a != boxes_b:
        reasons = [f"{len(failed)} of {len(compared)} base layers differ: {', '.join(failed)}"] if failed else []
        reasons += ["black-box placements differ"] if boxes_a != boxes_b else []
        return f"XOR FAIL: {'; '.join(reasons)}"
    return f"XOR PASS: {len(compared)} base layers identical"


def main():
    parser = argparse.ArgumentParser(description="XOR of two layouts below M1")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("a_gds")
    parser.add_argument("b_gds")
    parser.add_argument("report")
    args = parser.parse_args()

    start = time.time()
    lines = []
    try:
        verdict = compare(args, lines)
    except CheckError as error:
        verdict = f"XOR FAIL: {error}"
    except Exception as error:
        verdict = f"XOR FAIL: {type(error).__name__}: {' '.join(str(error).split())}"
    lines.append(f"Run time {time.time() - start:.0f} s")
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"XOR FAIL: report {args.report} not written ({error})")
        return 1
    return 0 if verdict.startswith("XOR PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
