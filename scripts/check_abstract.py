#!/usr/bin/env python3
"""Abstract LEF check against the floorplan."""

import argparse
import os
import re
import sys

from check_plan import read_settings, tcl_list

BANNED_LAYERS = ("V7", "M8", "V8", "M9", "Pad")
SIMPLE_STATEMENTS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
            "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"},
    "pin": {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "MUSTJOIN", "PROPERTY"},
}
EDGE_TOLERANCE = 1e-4


class Unreadable(Exception):
    pass


class Abstract:
    """The macro of an abstract LEF: size, pins with their shapes, and obstructions."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            self.tokens.extend((word, number) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line))
        self.position = 0
        self.macros = {}
        self.parse_library()

    def next(self):
        if self.position >= len(self.tokens):
            raise Unreadable("the file ends inside a statement")
        word = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        if self.position >= len(self.tokens):
            raise Unreadable("the file ends inside a statement")
        return self.tokens[self.position][0]

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        word, line = self.next()
        if word != name:
            raise Unreadable("line %d: END %s where END %s was expected" % (line, word, name))

    def parse_library(self):
        while self.position < len(self.tokens):
            word, line = self.next()
            if word in SIMPLE_STATEMENTS["top"]:
                self.statement()
            elif word == "UNITS":
                while self.peek() != "END":
                    self.statement()
                self.next()
                self.expect_end("UNITS")
            elif word == "MACRO":
                name, _ = self.next()
                self.macros[name] = self.parse_macro(name)
            elif word == "END":
                self.expect_end("LIBRARY")
                return
            else:
                raise Unreadable("line %d: %s is not read" % (line, word))
        raise Unreadable("the file ends before END LIBRARY")

    def parse_macro(self, name):
        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
        while True:
            word, line = self.next()
            if word in SIMPLE_STATEMENTS["macro"]:
                words = self.statement()
                if word == "CLASS":
                    macro["class"] = " ".join(words)
                elif word == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        raise Unreadable("line %d: SIZE %s" % (line, " ".join(words)))
                    macro["size"] = (self.number(words[0], line), self.number(words[2], line))
                elif word == "ORIGIN":
                    macro["origin"] = tuple(self.number(value, line) for value in words)
            elif word == "PIN":
                pin_name, _ = self.next()
                macro["pins"][pin_name] = self.parse_pin(pin_name)
            elif word == "OBS":
                macro["obstructions"].extend(self.parse_shapes())
            elif word == "END":
                self.expect_end(name)
                return macro
            else:
                raise Unreadable("line %d: %s in MACRO %s is not read" % (line, word, name))

    def parse_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word, line = self.next()
            if word in SIMPLE_STATEMENTS["pin"] or word.startswith("ANTENNA"):
                words = self.statement()
                if word == "DIRECTION":
                    pin["direction"] = words[0]
                elif word == "USE":
                    pin["use"] = words[0]
            elif word == "PORT":
                pin["shapes"].extend(self.parse_shapes())
            elif word == "END":
                self.expect_end(name)
                return pin
            else:
                raise Unreadable("line %d: %s in PIN %s is not read" % (line, word, name))

    def parse_shapes(self):
        """Shapes of a PORT or OBS as (layer, x0, y0, x1, y1); a polygon counts as its bounding box."""
        shapes = []
        layer = None
        while True:
            word, line = self.next()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("WIDTH", "CLASS"):
                continue
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable("line %d: %s before any LAYER" % (line, word))
                if words and words[0] == "MASK":
                    words = words[2:]
                values = [self.number(value, line) for value in words]
                if len(values) < 4 or len(values) % 2:
                    raise Unreadable("line %d: %s with %d numbers" % (line, word, len(values)))
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                raise Unreadable("line %d: %s in a shape list is not read" % (line, word))

    @staticmethod
    def number(text, line):
        try:
            return float(text)
        except ValueError:
            raise Unreadable("line %d: %s is not a number" % (line, text))


def netlist_ports(path, top):
    """{port bit: direction} of the top module of a Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise Unreadable("%s has no module %s" % (path, top))
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                             r"\s*([^;()]+?)\s*(?=;|\)\s*;|,\s*(?:input|output|inout)\b)")
    for direction, high, low, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if high:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    ports["%s[%d]" % (name, index)] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise Unreadable("module %s of %s declares no port" % (top, path))
    return ports


class AbstractCheck:
    """Each check prints its verdict; the run fails if any check fails."""

    def __init__(self, macro, settings):
        self.macro = macro
        self.settings = settings
        self.failures = []
        margin = float(settings["core_margin"])
        self.width = float(settings["core_width"]) + 2 * margin
        self.height = float(settings["core_height"]) + 2 * margin

    def verdict(self, name, problems, detail):
        if problems:
            self.failures.append(name)
            line = "check_abstract: %-8s FAIL %s" % (name, "; ".join(problems[:8]))
            if len(problems) > 8:
                line += "; and %d more" % (len(problems) - 8)
        else:
            line = "check_abstract: %-8s pass %s" % (name, detail)
        print(line, flush=True)

    def all_shapes(self):
        for name, pin in self.macro["pins"].items():
            for shape in pin["shapes"]:
                yield "pin " + name, shape
        for shape in self.macro["obstructions"]:
            yield "obstruction", shape

    def check_outline(self):
        problems = []
        if self.macro["class"] != "BLOCK":
            problems.append("class %s, not BLOCK" % self.macro["class"])
        if self.macro["size"] is None:
            problems.append("no SIZE")
        else:
            width, height = self.macro["size"]
            if abs(width - self.width) > 5e-4 or abs(height - self.height) > 5e-4:
                problems.append("size %.3f x %.3f um, the frozen die is %.3f x %.3f um" % (width, height, self.width,
                                                                                          self.height))
        if any(abs(value) > 5e-4 for value in self.macro["origin"]):
            problems.append("origin %s, not 0 0" % " ".join("%g" % value for value in self.macro["origin"]))
        for owner, (layer, x0, y0, x1, y1) in self.all_shapes():
            if x0 < -EDGE_TOLERANCE or y0 < -EDGE_TOLERANCE or x1 > self.width + EDGE_TOLERANCE \
                    or y1 > self.height + EDGE_TOLERANCE:
                problems.append("%s has a %s shape outside the die at (%.3f %.3f %.3f %.3f)" % (owner, layer, x0, y0,
                                                                                               x1, y1))
        self.verdict("outline", problems, "%.3f x %.3f um, every shape inside" % (self.width, self.height))

    def check_layers(self):
        problems = []
        used = set()
        for owner, (layer, x0, y0, x1, y1) in self.all_shapes():
            used.add(layer)
            if layer in BANNED_LAYERS:
                problems.append("%s has a shape on %s at (%.3f %.3f %.3f %.3f)" % (owner, layer, x0, y0, x1, y1))
        metals = sorted(layer for layer in used if re.fullmatch(r"M\d+", layer))
        self.verdict("layers", problems, "metal on %s only, nothing on %s" % (" ".join(metals),
                                                                              " ".join(BANNED_LAYERS)))

    def check_supply(self):
        problems = []
        pitch = float(self.settings["m7_strap_pitch"])
        strap_width = float(self.settings["m7_strap_width"])
        first = float(self.settings["core_margin"]) + float(self.settings["m7_strap_offset"])
        counts = {}
        for name, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", pitch / 2)):
            pin = self.macro["pins"].get(name)
            if pin is None:
                problems.append("no supply pin %s" % name)
                continue
            if pin["use"] != use:
                problems.append("%s has USE %s, not %s" % (name, pin["use"], use))
            counts[name] = 0
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if layer != "M7":
                    problems.append("%s has a shape on %s" % (name, layer))
                    continue
                steps = ((x0 + x1) / 2 - first - offset) / pitch
                if abs(steps - round(steps)) * pitch > 1e-3 or abs((x1 - x0) - strap_width) > 1e-3:
                    problems.append("%s strap at x = %.3f to %.3f um is off the %.1f um grid" % (name, x0, x1, pitch))
                counts[name] += 1
            if not counts[name]:
                problems.append("%s has no strap" % name)
        self.verdict("supply", problems, "%s straps on M7 at a pitch of %.1f um" % (
            " and ".join("%d %s" % (count, name) for name, count in counts.items()), pitch))

    def pin_place(self, pin):
        """The edge that a pin's shapes reach, and their middle along that edge; None where there is no single edge."""
        sides = set()
        along = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            touched = {side for side, reached in (("west", x0 <= EDGE_TOLERANCE), ("east", x1 >= self.width - EDGE_TOLERANCE),
                                                  ("south", y0 <= EDGE_TOLERANCE),
                                                  ("north", y1 >= self.height - EDGE_TOLERANCE)) if reached}
            sides |= touched
            along.append(((y0 + y1) / 2) if touched & {"west", "east"} else ((x0 + x1) / 2))
        if len(sides) != 1:
            return None, None
        return sides.pop(), sum(along) / len(along)

    def check_pins(self):
        problems = []
        middle_x, middle_y = self.width / 2, self.height / 2
        apb_half = float(self.settings["apb_gap"]) / 2
        apb_centre = float(self.settings.get("apb_gap_centre", middle_x))
        corner_end = 1.0 + float(self.settings["corner_pin_span"])
        edge_layers = {side: set(tcl_list(self.settings, "pin_layers_horizontal")) for side in ("west", "east")}
        edge_layers.update({side: set(tcl_list(self.settings, "pin_layers_vertical")) for side in ("north", "south")})
        rules = [
            (r"pcs_tx_", "west", lambda at: at > middle_y, "north half"),
            (r"pcs_rx_", "west", lambda at: at < middle_y, "south half"),
            (r"fab_in_", "east", lambda at: at > middle_y, "north half"),
            (r"fab_out_", "east", lambda at: at < middle_y, "south half"),
            (r"ctl_", "east", lambda at: abs(at - middle_y) <= 2.0, "within 2 um of the middle"),
            (r"apb_", "north", lambda at: abs(at - apb_centre) <= apb_half, "within the APB gap"),
            (r"core_(clk|rst_n)$", "south", lambda at: at <= corner_end, "southwest corner"),
            (r"(scan_|test_mode$)", "south", lambda at: at < middle_x, "west half"),
        ]
        counts = {}
        for name, pin in sorted(self.macro["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            rule = next((rule for rule in rules if re.match(rule[0], name)), None)
            if rule is None:
                problems.append("%s belongs to no pin group" % name)
                continue
            pattern, side, fits, where = rule
            if not pin["shapes"]:
                problems.append("%s has no shape" % name)
                continue
            found, at = self.pin_place(pin)
            if found is None:
                problems.append("%s does not reach exactly one die edge" % name)
                continue
            if found != side or not fits(at):
                problems.append("%s lies on the %s edge at %.2f um, where the plan has the %s edge, %s" % (
                    name, found, at, side, where))
            layers = {shape[0] for shape in pin["shapes"]} - edge_layers[side]
            if layers:
                problems.append("%s is on %s, not %s" % (name, " ".join(sorted(layers)),
                                                         " or ".join(sorted(edge_layers[side]))))
            counts[side] = counts.get(side, 0) + 1
        if not counts:
            problems.append("no signal pin")
        self.verdict("pins", problems, ", ".join("%d %s" % (counts[side], side)
                                                 for side in ("west", "east", "north", "south") if side in counts))

    def check_ports(self, ports):
        problems = []
        pins = {name: pin for name, pin in self.macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(pins)):
            problems.append("port %s has no pin" % name)
        for name in sorted(set(pins) - set(ports)):
            problems.append("pin %s is no port of the netlist" % name)
        for name in sorted(set(pins) & set(ports)):
            if pins[name]["direction"] != ports[name]:
                problems.append("%s is %s in the abstract and %s in the netlist" % (name, pins[name]["direction"],
                                                                                  ports[name]))
        self.verdict("ports", problems, "%d pins, one for each port bit of the netlist" % len(pins))

    def run(self, ports):
        self.check_outline()
        self.check_layers()
        self.check_supply()
        self.check_pins()
        if ports is not None:
            self.check_ports(ports)
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--netlist", help="Verilog netlist whose top ports the pins must match")
    arguments = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

    try:
        print("check_abstract: reading %s" % arguments.lef, flush=True)
        settings = read_settings(arguments.settings)
        missing = [name for name in ("design_top", "core_width", "core_height", "core_margin", "apb_gap",
                                     "corner_pin_span", "pin_layers_horizontal", "pin_layers_vertical",
                                     "m7_strap_pitch", "m7_strap_width", "m7_strap_offset") if name not in settings]
        if missing:
            raise Unreadable("the settings lack %s" % ", ".join(missing))
        top = settings["design_top"]
        abstract = Abstract(arguments.lef)
        if top not in abstract.macros:
            raise Unreadable("no MACRO %s in %s" % (top, arguments.lef))
        macro = abstract.macros[top]
        print("check_abstract: MACRO %s with %d pins and %d obstruction shapes" % (
            top, len(macro["pins"]), len(macro["obstructions"])), flush=True)
        ports = None
        if arguments.netlist:
            print("check_abstract: reading the ports of %s" % arguments.netlist, flush=True)
            ports = netlist_ports(arguments.netlist, top)
    except (OSError, Unreadable) as error:
        print("check_abstract: cannot check: %s" % error, flush=True)
        return 2

    check = AbstractCheck(macro, settings)
    passed = check.run(ports)
    print("check_abstract: %s" % ("PASS" if passed else "FAIL (%s)" % ", ".join(check.failures)), flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
