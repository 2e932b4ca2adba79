#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revb_design.py    design JSON of revision B
# ----------------------------------------------------------------------
"""Usage: python3 eco/revb_design.py DESIGN_JSON COPY_FOLDER OUTPUT_JSON

Writes revision A's design JSON with its RTL and bench taken from the
patched copies under COPY_FOLDER, and with revision B's runs added.
"""

import json
import sys
from pathlib import Path

BENCH_INCLUDE = "eco/tb"
BENCH_DATA    = "tests/cases/revb"
BENCH_RUNS    = ["+test=changes", "+test=clamped"]


def copied(folder, paths):
    moved = []
    for path in paths:
        target = f"{folder}/{path}"
        if not Path(target).is_file():
            sys.exit(f"revb_design: {target} is missing")
        moved.append(target)
    return moved


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, folder, output = sys.argv[1:]
    design = json.loads(Path(source).read_text())

    design["files"] = copied(folder, design["files"])

    bench = design["bench"]
    bench["files"]    = copied(folder, bench["files"])
    bench["inc"]      = bench["inc"] + [BENCH_INCLUDE]
    bench["data"]     = bench["data"] + [BENCH_DATA]
    bench["plusargs"] = bench["plusargs"] + BENCH_RUNS

    Path(output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
