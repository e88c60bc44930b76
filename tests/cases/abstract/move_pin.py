#!/usr/bin/env python3
# Bad abstract: one pin's rectangles moved along its edge by a number of tracks
# Usage: tests/cases/abstract/move_pin.py LEF BAD_LEF [--pin NAME] [--tracks N] [--pitch UM]

import argparse
import decimal
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("bad_lef")
parser.add_argument("--pin", default="pred_addr[5]")
parser.add_argument("--tracks", type=int, default=3)
# M4 tracks across the west edge and M5 tracks along the south and north edges are both 48 nm apart.
parser.add_argument("--pitch", default="0.048")
arguments = parser.parse_args()

with open(arguments.lef) as handle:
    lines = handle.read().splitlines()

size = None
for line in lines:
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = [decimal.Decimal(value) for value in match.groups()]
if size is None:
    sys.exit("%s: no SIZE" % arguments.lef)

# Rectangles of the pin
starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", arguments.pin]]
ends = [index for index, line in enumerate(lines) if line.split() == ["END", arguments.pin]]
if len(starts) != 1 or len(ends) != 1:
    sys.exit("%s: no single pin %s" % (arguments.lef, arguments.pin))
start, end = starts[0], ends[0]
rectangles = [index for index in range(start, end) if re.match(r"\s*RECT\s", lines[index])]
if not rectangles:
    sys.exit("%s: pin %s has no RECT" % (arguments.lef, arguments.pin))

# Along the west and east edges the pin moves north, along the others east.
shift = arguments.tracks * decimal.Decimal(arguments.pitch)
boxes = {index: [decimal.Decimal(value) for value in lines[index].split()[1:5]] for index in rectangles}
on_side = any(box[0] == 0 or box[2] == size[0] for box in boxes.values())
for index, box in boxes.items():
    if on_side:
        box[1] += shift
        box[3] += shift
    else:
        box[0] += shift
        box[2] += shift
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = "%sRECT  %s ;" % (indent, " ".join(str(value) for value in box))

with open(arguments.bad_lef, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("%s: %s moved %d tracks (%s um) %s" % (arguments.bad_lef, arguments.pin, arguments.tracks, shift,
                                             "north" if on_side else "east"))
