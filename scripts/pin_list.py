#!/usr/bin/env python3
"""Write the signal pins of a DEF as a list that a floorplan can place again, one pin to a line.

The fast grade keeps the base's pins and their order, so that the chip places either grade in one footprint; its
floorplan places each pin where this list, taken from the base's final DEF, puts it. A derivative in another
outline keeps the base's pins, layers and order on each edge: --fit maps a list onto the new die, each edge by
its own linear rule along the edge, with every pin centred on a track of its layer.
"""
import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Return (units, [(name, layer, x0, y0, x1, y1)]) of the signal pins, their shapes in DEF units on the die."""
    units = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["PINS"]:
                in_pins = True
                continue
            if not in_pins:
                continue
            if words[:2] == ["END", "PINS"]:
                break
            start = PIN_START.match(line)
            if start:
                current = {"name": start.group(1), "special": "SPECIAL" in start.group(2), "layers": [], "place": None}
                pins.append(current)
            if current is None:
                continue
            for layer in LAYER.finditer(line):
                current["layers"].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
            placed = PLACED.search(line)
            if placed:
                current["place"] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if units is None:
        raise SystemExit("pin_list: %s has no UNITS DISTANCE MICRONS" % path)
    if not in_pins:
        raise SystemExit("pin_list: %s has no PINS section" % path)
    signal = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["layers"]) != 1 or pin["place"] is None:
            raise SystemExit("pin_list: pin %s has %d shapes and %s placement; one of each is read"
                             % (pin["name"], len(pin["layers"]), "a" if pin["place"] else "no"))
        layer, x0, y0, x1, y1 = pin["layers"][0]
        x, y, orient = pin["place"]
        if orient != "N":
            raise SystemExit("pin_list: pin %s has orientation %s; only N is read" % (pin["name"], orient))
        signal.append((pin["name"], layer, x + x0, y + y0, x + x1, y + y1))
    return units, signal


# Track grid of the kit's pin layers across the edge they serve: (offset, pitch) in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
EDGES = ("west", "east", "south", "north")


def read_list(path):
    """Return the pins of a pin list as (name, layer, x0, y0, x1, y1) in um."""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise SystemExit("pin_list: %s line %d: cannot read '%s'" % (path, number, line))
            pins.append((words[0], words[1]) + tuple(float(word) for word in words[2:]))
    if not pins:
        raise SystemExit("pin_list: %s has no pins" % path)
    return pins


def edge_of(pin, width, height):
    """The die edge that a pin's shape touches."""
    _, _, x0, y0, x1, y1 = pin
    touching = [edge for edge, hit in (("west", x0 < 1e-6), ("east", abs(x1 - width) < 1e-6),
                                       ("south", y0 < 1e-6), ("north", abs(y1 - height) < 1e-6)) if hit]
    if len(touching) != 1:
        raise SystemExit("pin_list: pin %s touches %s of the die's edges" % (pin[0], touching or "none"))
    return touching[0]


def fit(pins, old_size, new_size, rules):
    """Map each edge's pins onto a die of new_size: along the edge c' = scale * c + shift, on the layer's tracks,
    in the old order, no closer on one layer than the old edge had them, and never sharing a position."""
    old_width, old_height = old_size
    new_width, new_height = new_size
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        by_edge[edge_of(pin, old_width, old_height)].append(pin)
    fitted = []
    for edge in EDGES:
        along = 1 if edge in ("west", "east") else 0
        scale, shift = rules[edge]
        length = new_height if along else new_width
        ordered = sorted(by_edge[edge], key=lambda pin: pin[2 + along] + pin[4 + along])
        closest = {}
        last_on_layer = {}
        for pin in ordered:
            centre = (pin[2 + along] + pin[4 + along]) / 2.0
            if pin[1] in last_on_layer:
                gap = centre - last_on_layer[pin[1]]
                closest[pin[1]] = min(closest.get(pin[1], gap), gap)
            last_on_layer[pin[1]] = centre
        last_centre = None
        last_on_layer = {}
        for pin in ordered:
            name, layer, x0, y0, x1, y1 = pin
            if layer not in TRACKS:
                raise SystemExit("pin_list: pin %s is on %s, which has no track rule here" % (name, layer))
            offset, pitch = TRACKS[layer]
            centre = scale * (pin[2 + along] + pin[4 + along]) / 2.0 + shift
            track = round((centre - offset) / pitch)
            while True:
                position = offset + track * pitch
                clear_of_last = last_centre is None or position > last_centre + 1e-6
                clear_on_layer = layer not in last_on_layer or \
                    position - last_on_layer[layer] > closest.get(layer, pitch) - 1e-6
                if clear_of_last and clear_on_layer:
                    break
                track += 1
            half = (pin[4 + along] - pin[2 + along]) / 2.0
            if position - half < 0.0 or position + half > length:
                raise SystemExit("pin_list: pin %s falls off the %s edge at %.3f" % (name, edge, position))
            last_centre = position
            last_on_layer[layer] = position
            if along:
                depth = x1 - x0
                left = 0.0 if edge == "west" else new_width - depth
                fitted.append((name, layer, left, position - half, left + depth, position + half))
            else:
                depth = y1 - y0
                bottom = 0.0 if edge == "south" else new_height - depth
                fitted.append((name, layer, position - half, bottom, position + half, bottom + depth))
    return sorted(fitted)


def write_list(path, header, pins, digits):
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("# name layer x0 y0 x1 y1: the pin's shape on the die, in um\n")
        for pin in pins:
            handle.write("%s %s %s\n" % (pin[0], pin[1], " ".join("%.*f" % (digits, value) for value in pin[2:])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="DEF to read the pins from")
    source.add_argument("--fit", help="pin list to map onto another die")
    parser.add_argument("--from-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="the list's die, um")
    parser.add_argument("--to-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="the new die, um")
    for edge in EDGES:
        parser.add_argument("--" + edge, nargs=2, type=float, default=(1.0, 0.0), metavar=("SCALE", "SHIFT"),
                            help="along the %s edge, new = SCALE * old + SHIFT (um)" % edge)
    parser.add_argument("--out", required=True, help="pin list to write")
    parser.add_argument("--source", required=True, help="what the input is, for the list's header")
    args = parser.parse_args()
    header = "# Generated by scripts/pin_list.py from %s; do not edit.\n" % args.source
    if args.fit:
        if not args.from_die or not args.to_die:
            raise SystemExit("pin_list: --fit needs --from-die and --to-die")
        rules = {edge: tuple(getattr(args, edge)) for edge in EDGES}
        pins = fit(read_list(args.fit), args.from_die, args.to_die, rules)
        header += "# Edges, new = scale * old + shift along the edge: %s\n" % ", ".join(
            "%s %g %+g" % (edge, rules[edge][0], rules[edge][1]) for edge in EDGES)
        write_list(args.out, header, pins, 3)
    else:
        units, found = read_pins(args.def_path)
        if not found:
            raise SystemExit("pin_list: %s has no signal pins" % args.def_path)
        pins = [(pin[0], pin[1]) + tuple(value / float(units) for value in pin[2:]) for pin in found]
        write_list(args.out, header, pins, len(str(units)) - 1)
        pins = found
    print("pin_list: %d signal pins written to %s" % (len(pins), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
