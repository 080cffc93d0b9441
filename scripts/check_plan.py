#!/usr/bin/env python3
"""Floorplan and scan plan check of a placed DEF."""

import argparse
import collections
import math
import os
import re
import sys
import tkinter

DEF_ORIENTS_ALLOWED = {"N": "R0", "FN": "MY"}
BUFFER_PREFIXES = ("BUF", "INV", "HB")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """Source the flow settings in a Tcl interpreter and return its variables."""
    interpreter = tkinter.Tcl()
    interpreter.eval("source {%s}" % path)
    names = interpreter.eval("info globals").split()
    settings = {}
    for name in names:
        if interpreter.eval("array exists %s" % name) == "1":
            continue
        settings[name] = interpreter.eval("set %s" % name)
    settings["_interpreter"] = interpreter
    return settings


def tcl_list(settings, name):
    return settings["_interpreter"].splitlist(settings[name])


def read_lef_sizes(paths):
    """Return {macro name: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


class Layout:
    """The parts of a DEF that the plan check needs."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.layers_used = set()
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_blockages(self.section(text, "BLOCKAGES"))
        self.parse_nets(self.section(text, "NETS"))
        special = self.section(text, "SPECIALNETS")
        for layer in re.findall(r"\b(M\d|Pad)\b", special):
            self.layers_used.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }

    def parse_pins(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            self.pins[words[1]] = {
                "layers": layers,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
            self.layers_used.update(layers)

    def parse_blockages(self, text):
        for statement in text.split(";"):
            if "PLACEMENT" not in statement:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if box:
                self.blockages.append({
                    "soft": "+ SOFT" in statement,
                    "box": tuple(int(value) / self.units for value in box.groups()),
                })

    def parse_nets(self, text):
        for statement in re.split(r";\s*\n", text):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            # Pins stand ahead of the first property; a routed net's wiring points follow it
            connections = re.split(r"\s\+\s", statement, 1)[0]
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad)\b", statement):
                self.layers_used.add(layer)


class PlanCheck:
    """Each check prints its verdict; the run fails if any check fails."""

    def __init__(self, layout, settings, sizes):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.start = None
        self.failures = []
        self.lines = []
        margin = float(settings["core_margin"])
        x0, y0, x1, y1 = layout.die
        self.core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
        self.macro_names = set(tcl_list(settings, "macro_names"))
        self.macros = {name: item for name, item in layout.components.items() if item["master"] in self.macro_names}

    def verdict(self, name, problems, detail):
        if problems:
            self.failures.append(name)
            line = "check %-16s FAIL %s" % (name, "; ".join(problems[:8]))
            if len(problems) > 8:
                line += "; and %d more" % (len(problems) - 8)
        else:
            line = "check %-16s pass %s" % (name, detail)
        print(line, flush=True)
        self.lines.append(line)

    def box(self, name):
        item = self.layout.components[name]
        width, height = self.sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    def cell_area(self, layout, problems):
        cell_area = 0.0
        for name, item in layout.components.items():
            if item["master"] not in self.sizes:
                problems.append("no size for %s" % item["master"])
                continue
            if item["status"] == "UNPLACED":
                problems.append("%s is not placed" % name)
            width, height = self.sizes[item["master"]]
            if item["master"].startswith(("FILLER", "DECAP")):
                continue
            cell_area += width * height
        return cell_area

    def check_utilization(self):
        problems = []
        cell_area = 0.0
        for name, item in self.layout.components.items():
            if item["master"] not in self.sizes:
                problems.append("no size for %s" % item["master"])
                continue
            if item["status"] == "UNPLACED":
                problems.append("%s is not placed" % name)
            width, height = self.sizes[item["master"]]
            if item["master"].startswith(("FILLER", "DECAP")):
                continue
            cell_area += width * height
        x0, y0, x1, y1 = self.core
        utilization = 100.0 * cell_area / ((x1 - x0) * (y1 - y0))
        target = 100.0 * float(self.settings["target_utilization"])
        tolerance = float(self.settings["utilization_tolerance"])
        # A layout patched on a routed start is judged against the start, since it has no placement of its own
        if self.start is not None:
            target = 100.0 * self.cell_area(self.start, problems) / ((x1 - x0) * (y1 - y0))
        if abs(utilization - target) > tolerance:
            problems.append("utilization %.1f%% is not within %.1f of %.1f%%" % (utilization, tolerance, target))
        width, height = x1 - x0, y1 - y0
        aspect = float(self.settings["outline_aspect"])
        outline = self.settings.get("outline_aspect_of", "core")
        if outline == "die":
            die_x0, die_y0, die_x1, die_y1 = self.layout.die
            outline_width, outline_height = die_x1 - die_x0, die_y1 - die_y0
        else:
            outline_width, outline_height = width, height
        if abs(outline_width / outline_height - aspect) > 0.02 * aspect:
            problems.append("%s %.1f x %.1f um is not %.1f:1" % (outline, outline_width, outline_height, aspect))
        self.verdict("utilization", problems, "%.1f%% of a %.1f x %.1f um core" % (utilization, width, height))

    def check_orientation(self):
        problems = []
        for name, item in sorted(self.macros.items()):
            if item["orient"] not in DEF_ORIENTS_ALLOWED:
                problems.append("%s is %s" % (name, item["orient"]))
            if item["status"] != "FIXED":
                problems.append("%s is %s, not fixed" % (name, item["status"]))
        if len(self.macros) != 22:
            problems.append("%d macros, not 22" % len(self.macros))
        self.verdict("orientation", problems, "%d macros upright (R0 or MY)" % len(self.macros))

    def check_rows(self):
        problems = []
        tolerance = float(self.settings["flush_tolerance"])
        x0, y0, x1, y1 = self.core
        north = [name for name in self.macros if re.match(r"(u_tx_sampler|u_change_fifo_|u_tx_frame_builder)", name)]
        south = [name for name in self.macros if re.match(r"(u_rx_bank_|u_rx_parser)", name)]
        for name in north:
            top = self.box(name)[3]
            if abs(top - y1) > tolerance:
                problems.append("%s top at %.3f, core top %.3f" % (name, top, y1))
        for name in south:
            bottom = self.box(name)[1]
            if abs(bottom - y0) > tolerance:
                problems.append("%s bottom at %.3f, core bottom %.3f" % (name, bottom, y0))
        if len(north) + len(south) != len(self.macros):
            problems.append("%d macros belong to neither row" % (len(self.macros) - len(north) - len(south)))
        self.verdict("macro_rows", problems, "%d north flush, %d south flush" % (len(north), len(south)))

    def check_keepouts(self):
        problems = []
        halo = float(self.settings["macro_halo"])
        keepouts = []
        for name, item in self.macros.items():
            if not item["halo"] or min(item["halo"]) < halo - 1e-6:
                problems.append("%s has no halo of %.2f um" % (name, halo))
            x0, y0, x1, y1 = self.box(name)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        intruders = 0
        for name, item in self.layout.components.items():
            if name in self.macros or item["x"] is None:
                continue
            a = self.box(name)
            for b in keepouts:
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        problems.append("%s lies in a macro keep-out" % name)
                    break
        if intruders > 5:
            problems.append("%d cells in keep-outs" % intruders)
        soft = [blockage for blockage in self.layout.blockages if blockage["soft"]]
        channels = 10
        if len(soft) < channels:
            problems.append("%d soft blockages at channel mouths, not %d" % (len(soft), channels))
        self.verdict("keepouts", problems, "halos of %.2f um clear, %d soft channel blockages" % (halo, len(soft)))

    def pin_side(self, pin):
        x0, y0, x1, y1 = self.layout.die
        edges = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
        return min(edges, key=edges.get)

    def check_pins(self):
        problems = []
        x0, y0, x1, y1 = self.layout.die
        middle_x, middle_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        apb_half = float(self.settings["apb_gap"]) / 2.0
        apb_centre = float(self.settings.get("apb_gap_centre", middle_x))
        corner = float(self.settings["corner_pin_span"]) + 2.0
        rules = [
            (r"pcs_tx_", "west", lambda pin: pin["y"] > middle_y, "north half"),
            (r"pcs_rx_", "west", lambda pin: pin["y"] < middle_y, "south half"),
            (r"fab_in_", "east", lambda pin: pin["y"] > middle_y, "north half"),
            (r"fab_out_", "east", lambda pin: pin["y"] < middle_y, "south half"),
            (r"ctl_", "east", lambda pin: abs(pin["y"] - middle_y) < 0.1 * (y1 - y0), "middle"),
            (r"apb_", "north", lambda pin: abs(pin["x"] - apb_centre) <= apb_half, "APB gap"),
            (r"core_(clk|rst_n)$", "south", lambda pin: pin["x"] < x0 + corner, "southwest corner"),
            (r"(scan_|test_mode$)", "south", lambda pin: pin["x"] < middle_x, "west half"),
        ]
        counted = 0
        for name, pin in sorted(self.layout.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7") for layer in pin["layers"]):
                    problems.append("supply pin %s above M7" % name)
                continue
            if pin["x"] is None:
                problems.append("%s is not placed" % name)
                continue
            rule = next((rule for rule in rules if re.match(rule[0], name)), None)
            if rule is None:
                problems.append("%s belongs to no pin group" % name)
                continue
            pattern, side, place, where = rule
            if self.pin_side(pin) != side or not place(pin):
                problems.append("%s at (%.1f, %.1f) is not on the %s edge, %s" % (name, pin["x"], pin["y"], side, where))
            counted += 1
        self.verdict("pin_sides", problems, "%d signal pins on their edges" % counted)

    def check_layers(self):
        problems = []
        top = self.settings["max_routing_layer"]
        if LAYER_ORDER.index(top) > LAYER_ORDER.index("M7"):
            problems.append("the flow routes up to %s" % top)
        for layer in sorted(self.layout.layers_used):
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
                problems.append("shapes on %s" % layer)
        self.verdict("layers", problems, "pins, grid and wires on M1 to M7, routing up to %s" % top)

    def chains(self):
        nets_of_pin = {}
        for net, pins in self.layout.nets.items():
            for instance, pin in pins:
                nets_of_pin[(instance, pin)] = net
        def next_stop(net):
            """Scan inputs and output ports reached from a net through buffers and inverters."""
            found = []
            seen = set()
            pending = [net]
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.layout.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                        continue
                    master = self.layout.components[instance]["master"]
                    if pin == "SI" and master.startswith("SDFH"):
                        found.append((instance, pin))
                    elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                        output = nets_of_pin.get((instance, "Y"))
                        if output:
                            pending.append(output)
            return found
        result = {}
        count = int(self.settings["scan_chain_count"])
        for index in range(count):
            start = "scan_in[%d]" % index
            if start not in self.layout.nets:
                result[index] = (None, "no net on %s" % start)
                continue
            flops = []
            net = start
            while True:
                stops = next_stop(net)
                if len(stops) != 1:
                    result[index] = (flops, "%d scan stops after %s" % (len(stops), flops[-1] if flops else start))
                    break
                instance, pin = stops[0]
                if instance == "PIN":
                    if pin != "scan_out[%d]" % index:
                        result[index] = (flops, "ends on %s" % pin)
                    else:
                        result[index] = (flops, None)
                    break
                if len(flops) > 100000:
                    result[index] = (flops, "does not end")
                    break
                flops.append(instance)
                net = nets_of_pin.get((instance, "QN"))
        return result

    def clock_domain(self, port):
        """Instances whose clock pin the port reaches through buffers, inverters and clock gates."""
        nets_of_pin = {}
        for net, pins in self.layout.nets.items():
            for instance, pin in pins:
                nets_of_pin[(instance, pin)] = net
        reached = set()
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    continue
                master = self.layout.components[instance]["master"]
                if pin == "CLK" and master.startswith(("SDFH", "DFF")):
                    reached.add(instance)
                elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                    pending.append(nets_of_pin.get((instance, "Y")))
                elif master.startswith("ICG") and pin == "CLK":
                    pending.append(nets_of_pin.get((instance, "GCLK")))
        return reached

    def check_scan(self):
        problems = []
        count = int(self.settings["scan_chain_count"])
        longest = int(self.settings["scan_max_chain_length"])
        apb_chain = int(self.settings["scan_apb_chain"])
        chains = self.chains()
        lengths = {}
        placed = set()
        for index, (flops, error) in sorted(chains.items()):
            if error:
                problems.append("chain %d: %s" % (index, error))
            if not flops:
                continue
            lengths[index] = len(flops)
            if len(flops) > longest:
                problems.append("chain %d has %d flops" % (index, len(flops)))
            if ".stage_1" in flops[-1]:
                problems.append("chain %d ends on synchronizer first stage %s" % (index, flops[-1]))
            for flop in flops:
                if flop in placed:
                    problems.append("%s is in two chains" % flop)
                placed.add(flop)
        spare_prefix = self.settings["spare_prefix"]
        scan_flops = {name for name, item in self.layout.components.items()
                      if item["master"].startswith("SDFH") and not name.startswith(spare_prefix)}
        spares = sorted(name for name in placed if name.startswith(spare_prefix))
        if spares:
            problems.insert(0, "%d spare flops in a chain, such as %s" % (len(spares), spares[0]))
        missing = scan_flops - placed
        if missing:
            problems.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        for name, item in self.layout.components.items():
            if "reset_sync" in name and name in placed:
                problems.append("reset synchronizer flop %s is in a chain" % name)
        core_lengths = [lengths[index] for index in lengths if index != apb_chain]
        if len(core_lengths) == count - 1 and max(core_lengths) - min(core_lengths) > 0.05 * max(core_lengths) + 2:
            problems.append("core chains range from %d to %d flops" % (min(core_lengths), max(core_lengths)))
        apb_flops = self.clock_domain("apb_pclk")
        if apb_chain in chains and chains[apb_chain][0]:
            strays = [flop for flop in chains[apb_chain][0] if flop not in apb_flops]
            if strays:
                problems.append("chain %d holds %d flops off the APB clock, such as %s" % (apb_chain, len(strays), strays[0]))
            apb_missing = apb_flops & scan_flops - set(chains[apb_chain][0])
            if apb_missing:
                problems.append("%d APB flops outside chain %d" % (len(apb_missing), apb_chain))
        if len(lengths) != count:
            problems.append("%d chains traced, not %d" % (len(lengths), count))
        detail = "%d chains, core %d to %d flops, APB %d flops" % (
            len(lengths), min(core_lengths) if core_lengths else 0, max(core_lengths) if core_lengths else 0,
            lengths.get(apb_chain, 0))
        self.verdict("scan_chains", problems, detail)

    def check_spares(self):
        """Complete, fixed spare clusters with a cluster within one pitch of every standard cell."""
        problems = []
        prefix = self.settings["spare_prefix"]
        pitch = float(self.settings["spare_pitch"])
        wanted = collections.Counter()
        for kind, master, count in zip(*[iter(tcl_list(self.settings, "spare_cluster"))] * 3):
            wanted[master] += int(count)
        wanted[self.settings["spare_tie_cell"]] += 1
        clusters = collections.defaultdict(list)
        for name, item in self.layout.components.items():
            if name.startswith(prefix):
                clusters[name[len(prefix):].split("_")[0]].append((name, item))
        centres = []
        for cluster, members in sorted(clusters.items()):
            found = collections.Counter(item["master"] for name, item in members)
            if found != wanted:
                problems.append("cluster %s holds %s" % (cluster, ", ".join(
                    "%d %s" % (count, master) for master, count in sorted(found.items()))))
            loose = [name for name, item in members if item["status"] != "FIXED"]
            if loose:
                problems.append("%d cells of cluster %s are not fixed, such as %s" % (len(loose), cluster, loose[0]))
            placed = [item for name, item in members if item["x"] is not None]
            if placed:
                centres.append((sum(item["x"] for item in placed) / len(placed),
                                sum(item["y"] for item in placed) / len(placed)))

        # Grid points clear of every keep-out must each have kept their cluster
        x0, y0, x1, y1 = self.core
        columns = math.ceil((x1 - x0) / pitch - 1e-9)
        rows = math.ceil((y1 - y0) / pitch - 1e-9)
        halo = float(self.settings["macro_halo"])
        keepouts = [(a[0] - halo, a[1] - halo, a[2] + halo, a[3] + halo) for a in map(self.box, self.macros)]
        keepouts += [blockage["box"] for blockage in self.layout.blockages]
        clear = 0
        for row in range(rows):
            for column in range(columns):
                x = x0 + (x1 - x0 - (columns - 1) * pitch) / 2 + column * pitch
                y = y0 + (y1 - y0 - (rows - 1) * pitch) / 2 + row * pitch
                if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in keepouts):
                    clear += 1
        if len(clusters) < clear:
            problems.append("%d clusters for %d grid points clear of the keep-outs" % (len(clusters), clear))

        # Every standard cell within one pitch of a cluster
        farthest = 0.0
        far = []
        for name, item in self.layout.components.items():
            if item["x"] is None or name in self.macros or name.startswith(prefix):
                continue
            if item["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            distance = min((math.hypot(item["x"] - x, item["y"] - y) for x, y in centres), default=float("inf"))
            farthest = max(farthest, distance)
            if distance > pitch:
                far.append(name)
        if far:
            problems.append("%d cells farther than %.1f um from a spare cluster, such as %s" % (len(far), pitch, far[0]))
        self.verdict("spares", problems, "%d clusters of %d cells, every cell within %.1f um of one" % (
            len(clusters), sum(wanted.values()), farthest))

    def run(self):
        self.check_utilization()
        self.check_orientation()
        self.check_rows()
        self.check_keepouts()
        self.check_pins()
        self.check_layers()
        self.check_scan()
        self.check_spares()
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--report", help="file for the verdicts")
    parser.add_argument("--routed-start", help="routed DEF that a patched layout started from")
    arguments = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

    print("check_plan: reading %s" % arguments.def_file, flush=True)
    settings = read_settings(arguments.settings)
    lefs = list(tcl_list(settings, "cell_lefs")) + list(tcl_list(settings, "macro_lefs"))
    sizes = read_lef_sizes(lefs)
    layout = Layout(arguments.def_file)
    print("check_plan: %d components, %d pins, %d nets" % (len(layout.components), len(layout.pins), len(layout.nets)),
          flush=True)
    check = PlanCheck(layout, settings, sizes)
    if arguments.routed_start:
        check.start = Layout(arguments.routed_start)
        print("check_plan: utilization judged against the routed start %s" % arguments.routed_start, flush=True)
    passed = check.run()
    summary = "check_plan: %s" % ("PASS" if passed else "FAIL (%s)" % ", ".join(check.failures))
    print(summary, flush=True)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(check.lines + [summary]) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
