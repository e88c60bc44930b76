#!/usr/bin/env python3
# Abstract of kalonji_btb held against a released abstract: outline, pins and pin order on each edge
# Usage: scripts/check_abstract.py [--reference FILE] LEF
#        scripts/check_abstract.py --write-reference --release NAME --commit REV PATH > FILE

import argparse
import decimal
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_REFERENCE = os.path.join(ROOT, "scripts", "release_1_2_abstract.txt")
EDGES = ("west", "south", "east", "north")


class CheckError(Exception):
    pass


def item(passed, name, detail):
    print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
    return passed


# LEF reading
def to_units(text, units, where):
    if units is None:
        raise CheckError("%s: a coordinate before UNITS" % where)
    try:
        value = decimal.Decimal(text) * units
    except decimal.InvalidOperation:
        raise CheckError("%s: not a number: %s" % (where, text))
    if value != value.to_integral_value():
        raise CheckError("%s: %s is off the %d per um database grid" % (where, text, units))
    return int(value)


# Lines outside the pins are skipped, but inside a PIN or PORT block every line must be one of the
# statements below. Anything else (ANTENNA, POLYGON, VIA, MASK, a statement split over lines)
# stops the check, because a pin we only half read would compare as equal.
def parse_lef(text, name):
    units = None
    macro = None
    size = None
    origin = None
    pins = {}
    pin = None
    layer = None
    section = "top"
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = "%s line %d" % (name, number)

        if section == "obs":
            if words == ["END"]:
                section = "macro"
            continue

        if section in ("pin", "port"):
            if section == "port":
                if words == ["END"]:
                    section = "pin"
                    layer = None
                elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif len(words) == 6 and words[0] == "RECT" and words[5] == ";":
                    if layer is None:
                        raise CheckError("%s: RECT before LAYER in pin %s" % (where, pin["name"]))
                    x1, y1, x2, y2 = (to_units(word, units, where) for word in words[1:5])
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise CheckError("%s: cannot parse in PORT of pin %s: %s" % (where, pin["name"], line))
                continue
            if len(words) == 3 and words[0] == "DIRECTION" and words[2] == ";":
                pin["direction"] = words[1]
            elif len(words) == 3 and words[0] == "USE" and words[2] == ";":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                section = "port"
            elif len(words) == 2 and words[0] == "END" and words[1] == pin["name"]:
                if pin["name"] in pins:
                    raise CheckError("%s: pin %s defined twice" % (where, pin["name"]))
                pins[pin["name"]] = pin
                section = "macro"
            else:
                raise CheckError("%s: cannot parse in pin %s: %s" % (where, pin["name"], line))
            continue

        if words[:2] == ["DATABASE", "MICRONS"] and len(words) >= 3:
            units = int(words[2])
        elif words[0] == "MACRO" and len(words) == 2:
            if macro is not None:
                raise CheckError("%s: a second macro, %s" % (where, words[1]))
            macro = words[1]
            section = "macro"
        elif section == "macro" and words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise CheckError("%s: cannot parse SIZE: %s" % (where, line))
            size = (to_units(words[1], units, where), to_units(words[3], units, where))
        elif section == "macro" and words[0] == "ORIGIN":
            if len(words) != 4 or words[3] != ";":
                raise CheckError("%s: cannot parse ORIGIN: %s" % (where, line))
            origin = (to_units(words[1], units, where), to_units(words[2], units, where))
        elif section == "macro" and words[0] == "PIN":
            if len(words) != 2:
                raise CheckError("%s: cannot parse PIN: %s" % (where, line))
            if units is None:
                raise CheckError("%s: pin %s before UNITS" % (where, words[1]))
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif section == "macro" and words == ["OBS"]:
            section = "obs"
        elif section == "macro" and words == ["END", macro]:
            section = "done"

    if section in ("pin", "port", "obs"):
        raise CheckError("%s: ends inside a %s block" % (name, section.upper()))
    if macro is None or size is None:
        raise CheckError("%s: no MACRO with a SIZE" % name)
    if not pins:
        raise CheckError("%s: no pins" % name)
    for pin in pins.values():
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise CheckError("%s: pin %s lacks a DIRECTION, USE or RECT" % (name, pin["name"]))

    # LEF's default origin is 0 0, which is what the flow writes (no ORIGIN statement).
    if origin is None:
        origin = (0, 0)
    return {"units": units, "macro": macro, "size": size, "origin": origin, "pins": pins}


# Edge and rank
# A pin is on an edge when one of its shapes touches that side of the outline. Rank counts from 1
# along the edge, south to north on west and east, west to east on south and north.
def place_pins(abstract):
    width, height = abstract["size"]
    left, bottom = -abstract["origin"][0], -abstract["origin"][1]
    right, top = left + width, bottom + height
    on_edge = {edge: [] for edge in EDGES}
    for pin in abstract["pins"].values():
        pin["edge"], pin["rank"] = "inside", 0
        for edge in EDGES:
            touching = [shape for shape in pin["shapes"] if
                        (edge == "west" and shape[1] <= left) or (edge == "east" and shape[3] >= right) or
                        (edge == "south" and shape[2] <= bottom) or (edge == "north" and shape[4] >= top)]
            if touching:
                low, high = (2, 4) if edge in ("west", "east") else (1, 3)
                key = (min(shape[low] for shape in touching), max(shape[high] for shape in touching), pin["name"])
                on_edge[edge].append((key, pin))
                pin["edge"] = edge
                break
    order = {}
    for edge in EDGES:
        ranked = [pin for key, pin in sorted(on_edge[edge], key=lambda entry: entry[0])]
        for rank, pin in enumerate(ranked, 1):
            pin["rank"] = rank
        order[edge] = [pin["name"] for pin in ranked]
    abstract["order"] = order
    return abstract


# Reference text
def microns(value, units):
    return "%.3f" % (decimal.Decimal(value) / units)


def shapes_text(pin, units):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    rectangles = []
    for shape in sorted(pin["shapes"]):
        coordinates = ",".join(microns(value, units) for value in shape[1:])
        rectangles.append(coordinates if len(layers) == 1 else "%s:%s" % (shape[0], coordinates))
    return ",".join(layers), ";".join(rectangles)


def reference_text(abstract, release, command, source):
    units = abstract["units"]
    lines = [
        "# Generated by %s from release %s's abstract (%s). Not edited by hand." % (command, release, source),
        "# pin: name, direction, use, layer, rectangles in um (x1,y1,x2,y2), edge, rank along the edge",
        "release %s" % release,
        "outline %s size %s %s origin %s %s" % (abstract["macro"], microns(abstract["size"][0], units),
                                                microns(abstract["size"][1], units),
                                                microns(abstract["origin"][0], units),
                                                microns(abstract["origin"][1], units)),
    ]
    pins = sorted(abstract["pins"].values(),
                  key=lambda pin: (EDGES.index(pin["edge"]) if pin["edge"] in EDGES else len(EDGES),
                                   pin["rank"], pin["name"]))
    for pin in pins:
        layers, rectangles = shapes_text(pin, units)
        lines.append("pin %s %s %s %s %s %s %s" % (pin["name"], pin["direction"], pin["use"], layers,
                                                   rectangles, pin["edge"], pin["rank"] or "-"))
    return "\n".join(lines) + "\n"


def parse_reference(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read the reference %s: %s" % (path, error.strerror))
    units = 1000
    reference = {"units": units, "pins": {}, "release": None, "macro": None}
    for number, raw in enumerate(text.splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        words = raw.split()
        where = "%s line %d" % (os.path.basename(path), number)
        if words[0] == "release" and len(words) == 2:
            reference["release"] = words[1]
        elif words[0] == "outline" and len(words) == 8 and words[2] == "size" and words[5] == "origin":
            reference["macro"] = words[1]
            reference["size"] = tuple(to_units(word, units, where) for word in words[3:5])
            reference["origin"] = tuple(to_units(word, units, where) for word in words[6:8])
        elif words[0] == "pin" and len(words) == 8:
            name, direction, use, layers, rectangles, edge, rank = words[1:]
            shapes = []
            for rectangle in rectangles.split(";"):
                layer, _, coordinates = rectangle.rpartition(":")
                values = [to_units(value, units, where) for value in coordinates.split(",")]
                if len(values) != 4 or (not layer and "," in layers):
                    raise CheckError("%s: cannot parse rectangle %s" % (where, rectangle))
                shapes.append((layer or layers, *values))
            reference["pins"][name] = {"name": name, "direction": direction, "use": use, "shapes": shapes,
                                       "edge": edge, "rank": 0 if rank == "-" else int(rank)}
        else:
            raise CheckError("%s: cannot parse: %s" % (where, raw))
    if reference["release"] is None or reference["macro"] is None or not reference["pins"]:
        raise CheckError("%s: no release, outline or pins" % path)
    order = {}
    for edge in EDGES:
        ranked = sorted((pin for pin in reference["pins"].values() if pin["edge"] == edge),
                        key=lambda pin: pin["rank"])
        order[edge] = [pin["name"] for pin in ranked]
    reference["order"] = order
    return reference


# Comparison
def listed(pins):
    return "none" if not pins else "%d (%s%s)" % (len(pins), " ".join(pins[:5]), " ..." if len(pins) > 5 else "")


def compare(abstract, reference):
    release = "release %s" % reference["release"]
    units = reference["units"]
    passed = True

    def outline(data):
        return "%s %s x %s um, origin %s %s" % (data["macro"], microns(data["size"][0], units),
                                               microns(data["size"][1], units),
                                               microns(data["origin"][0], units), microns(data["origin"][1], units))

    same = (abstract["macro"], abstract["size"], abstract["origin"]) == \
           (reference["macro"], reference["size"], reference["origin"])
    passed &= item(same, "outline", "%s; %s: %s" % (outline(abstract), release, outline(reference)))

    names = set(abstract["pins"])
    expected = set(reference["pins"])
    missing = sorted(expected - names)
    extra = sorted(names - expected)
    passed &= item(not missing and not extra, "pin-set", "%d pins, %s has %d; missing %s, extra %s" % (
        len(names), release, len(expected), listed(missing), listed(extra)))

    differing = 0
    for name in sorted(names & expected):
        pin, wanted = abstract["pins"][name], reference["pins"][name]
        found = []
        for field in ("direction", "use", "edge"):
            if pin[field] != wanted[field]:
                found.append("%s %s, %s %s" % (field, pin[field], release, wanted[field]))
        if sorted(pin["shapes"]) != sorted(wanted["shapes"]):
            have_layers, have = shapes_text(pin, units)
            want_layers, want = shapes_text(wanted, units)
            found.append("shapes %s %s, %s %s %s" % (have_layers, have, release, want_layers, want))
        if found:
            differing += 1
            passed &= item(False, "pin %s" % name, "; ".join(found))
    if not differing:
        item(True, "pins", "%d pins in both with the same direction, use, layer, rectangles and edge as %s" % (
            len(names & expected), release))

    for edge in EDGES:
        have, want = abstract["order"][edge], reference["order"][edge]
        if have == want:
            item(True, "order-%s" % edge, "%d pins in the same order as %s" % (len(have), release) if have
                 else "no pins, as in %s" % release)
            continue
        ranks = {name: rank for rank, name in enumerate(want, 1)}
        moved = ["%s at %d (%s: %s)" % (name, rank, release, ranks.get(name, "none"))
                 for rank, name in enumerate(have, 1) if ranks.get(name) != rank]
        moved += ["%s not on this edge (%s: %d)" % (name, release, rank)
                  for name, rank in ranks.items() if name not in have]
        passed &= item(False, "order-%s" % edge, "%d pins, %s has %d; %d out of place: %s%s" % (
            len(have), release, len(want), len(moved), ", ".join(moved[:5]), ", ..." if len(moved) > 5 else ""))
    return passed


def read_lef(arguments):
    if arguments.commit:
        name = "%s:%s" % (arguments.commit, arguments.lef)
        result = subprocess.run(["git", "-C", ROOT, "show", name], capture_output=True, text=True)
        if result.returncode:
            raise CheckError("cannot read %s from git: %s" % (name, result.stderr.strip()))
        return result.stdout, name
    try:
        with open(arguments.lef) as handle:
            return handle.read(), arguments.lef
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError("cannot read %s: %s" % (arguments.lef, error))


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract LEF against a released abstract")
    parser.add_argument("lef", help="abstract LEF, or its path in the repository with --commit")
    parser.add_argument("--commit", help="read the LEF from this git revision")
    parser.add_argument("--reference", default=DEFAULT_REFERENCE)
    parser.add_argument("--write-reference", action="store_true", help="print the reference text of the LEF")
    parser.add_argument("--release", help="release named in the reference's header")
    arguments = parser.parse_args()

    # The reference must be reproducible from the history, so it is only written from a commit.
    if arguments.write_reference:
        if not arguments.commit or not arguments.release:
            parser.error("--write-reference needs --release and --commit")
        try:
            text, name = read_lef(arguments)
            abstract = place_pins(parse_lef(text, name))
        except CheckError as error:
            print("cannot write the reference: %s" % error, file=sys.stderr)
            return 1
        command = "scripts/check_abstract.py --write-reference --release %s --commit %s %s" % (
            arguments.release, arguments.commit, arguments.lef)
        sys.stdout.write(reference_text(abstract, arguments.release, command,
                                        "commit %s, %s" % (arguments.commit, arguments.lef)))
        return 0

    try:
        reference = parse_reference(arguments.reference)
        text, name = read_lef(arguments)
        abstract = place_pins(parse_lef(text, name))
        print("Abstract: %s, %d pins; reference: release %s, %d pins" % (
            name, len(abstract["pins"]), reference["release"], len(reference["pins"])))
        passed = compare(abstract, reference)
    except CheckError as error:
        item(False, "abstract", str(error))
        passed = False
    except Exception as error:
        item(False, "check-error", "%s: %s" % (type(error).__name__, error))
        passed = False

    print("ABSTRACT CHECK PASSED" if passed else "ABSTRACT CHECK FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
