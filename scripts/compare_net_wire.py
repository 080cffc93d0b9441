#!/usr/bin/env python3
# Routed wire by net, two layouts

import argparse
import re
import sys

# Names of this design that the classes rely on
READ_PATH = (r"^u_config_regs\.(core_read_data|core_error|error_cause|error_count|link_error|u_revision_ties)"
             r"|^u_apb_bridge\.apb_(prdata|pslverr)")
REPAIR_BUFFER = r"^(rebuffer|load_slew|split|hold|wire|max_cap|max_length)\d+$"
REGISTER_MASTER = r"^(DFF|SDF|DHL|DLL)"
NEAR_UM = 2.0

KINDS = [
    ("new", "only in the second layout"),
    ("gone", "only in the first layout"),
    ("emptied", "in both, no pins left in the second"),
    ("reconnected", "pins changed"),
    ("detoured", "same pins, new route"),
]
ROLES = ["clock", "new registers", "read path", "repair buffers", "patch logic", "removed cells", "other"]
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1}
ROUTE_OPTIONS = ("ROUTED", "FIXED", "COVER")
INTEGER = re.compile(r"^-?\d+$")
NAME = re.compile(r"^[A-Za-z_][\w.\[\]\\$/]*$")


def fail(message):
    print(f"compare_net_wire: FAIL {message}")
    sys.exit(1)


def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    if not start:
        fail(f"{path}: no {keyword} section")
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        fail(f"{path}: {keyword} section has no end")
    return int(start.group(1)), text[start.end():end]


def statements(body, expected, keyword, path):
    parts = body.split(";")
    if parts[-1].strip():
        fail(f"{path}: {keyword} ends inside a statement: {parts[-1].strip()[:60]}")
    found = [part.split() for part in parts[:-1]]
    if len(found) != expected:
        fail(f"{path}: {keyword} declares {expected} statements and holds {len(found)}")
    return found


def read_components(text, path, scale):
    count, body = section(text, "COMPONENTS", path)
    cells = {}
    for words in statements(body, count, "COMPONENTS", path):
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unread component: {' '.join(words)[:60]}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index - 1] == "+":
                if words[index + 1] != "(" or not INTEGER.match(words[index + 2]) or not INTEGER.match(words[index + 3]):
                    fail(f"{path}: unread placement of {words[1]}")
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        cells[words[1]] = (words[2], place)
    return cells


def read_point(words, index, previous, net, path):
    if index + 3 >= len(words):
        fail(f"{path}: net {net}: point cut short")
    close = index + 3 if words[index + 3] == ")" else index + 4
    if close >= len(words) or words[close] != ")":
        fail(f"{path}: net {net}: unread point {' '.join(words[index:index + 5])}")
    coordinates = []
    for axis, word in enumerate(words[index + 1:index + 3]):
        if word == "*":
            if previous is None:
                fail(f"{path}: net {net}: '*' with no point before it")
            coordinates.append(previous[axis])
        elif INTEGER.match(word):
            coordinates.append(int(word))
        else:
            fail(f"{path}: net {net}: unread coordinate {word}")
    if close == index + 4 and not INTEGER.match(words[index + 3]):
        fail(f"{path}: net {net}: unread extension {words[index + 3]}")
    return tuple(coordinates), close + 1


def read_net(words, path, scale):
    if len(words) < 2 or words[0] != "-":
        fail(f"{path}: unread net: {' '.join(words)[:60]}")
    net = words[1]
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"{path}: net {net}: unread connection")
        pins.add((words[index + 1], words[index + 2]))
        index += 4
    use = "SIGNAL"
    length = 0
    layers = {}
    segments = []
    layer = None
    previous = None
    after_point = False
    while index < len(words):
        word = words[index]
        if word == "+":
            option = words[index + 1] if index + 1 < len(words) else ""
            if option in NET_OPTIONS:
                if option == "USE":
                    use = words[index + 2]
                index += 2 + NET_OPTIONS[option]
                continue
            if option not in ROUTE_OPTIONS:
                fail(f"{path}: net {net}: unread option + {option}")
            index += 1
            word = "NEW"
        if word == "NEW":
            if index + 1 >= len(words) or not NAME.match(words[index + 1]):
                fail(f"{path}: net {net}: route with no layer")
            layer = words[index + 1]
            index += 2
            previous = None
            after_point = False
        elif layer is None:
            fail(f"{path}: net {net}: unread word {word} before any route")
        elif word == "(":
            point, index = read_point(words, index, previous, net, path)
            if previous is not None:
                step_x = abs(point[0] - previous[0])
                step_y = abs(point[1] - previous[1])
                if step_x and step_y:
                    fail(f"{path}: net {net}: diagonal wire on {layer}")
                layers[layer] = layers.get(layer, 0) + step_x + step_y
                length += step_x + step_y
                segments.append((previous, point))
            previous = point
            after_point = True
        elif word == "VIRTUAL":
            # A virtual step joins two wires without metal, so it adds no length
            point, index = read_point(words, index + 1, previous, net, path)
            previous = point
        elif word == "RECT":
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"{path}: net {net}: unread patch")
            index += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif after_point and NAME.match(word):
            index += 1
        else:
            fail(f"{path}: net {net}: unread word {word}")
    return net, {
        "pins": frozenset(pins),
        "use": use,
        "length": length / scale,
        "layers": {name: value / scale for name, value in layers.items()},
        "segments": [((start[0] / scale, start[1] / scale), (end[0] / scale, end[1] / scale))
                     for start, end in segments],
    }


def read_layout(path):
    print(f"compare_net_wire: reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    cells = read_components(text, path, scale)
    count, body = section(text, "NETS", path)
    nets = dict(read_net(words, path, scale) for words in statements(body, count, "NETS", path))
    total = sum(net["length"] for net in nets.values())
    layers = {}
    for net in nets.values():
        for layer, value in net["layers"].items():
            layers[layer] = layers.get(layer, 0.0) + value
    layer_text = ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(layers.items()))
    print(f"compare_net_wire: {len(cells)} components, {len(nets)} nets, {total:.3f} um of wire ({layer_text})")
    return cells, nets, total


def kind_of(name, first, second):
    if name not in first:
        return "new"
    if name not in second:
        return "gone"
    before = first[name]
    after = second[name]
    if before["segments"] == after["segments"] and before["pins"] == after["pins"]:
        return None
    if not after["pins"]:
        return "emptied"
    if before["pins"] != after["pins"]:
        return "reconnected"
    return "detoured"


def role_of(nets, added, removed, read_path, repair_buffer, register_master):
    if any(net["use"] == "CLOCK" for net in nets):
        return "clock"
    instances = {instance for net in nets for instance, _ in net["pins"] if instance != "PIN"}
    if any(register_master.match(added[instance][0]) for instance in instances if instance in added):
        return "new registers"
    if any(read_path.match(instance) for instance in instances):
        return "read path"
    if any(repair_buffer.match(instance) for instance in instances if instance in added):
        return "repair buffers"
    if instances & added.keys():
        return "patch logic"
    if instances & removed:
        return "removed cells"
    return "other"


def near(segments, places, distance):
    for (start_x, start_y), (end_x, end_y) in segments:
        low_x, high_x = sorted((start_x, end_x))
        low_y, high_y = sorted((start_y, end_y))
        for x, y in places:
            if low_x - distance <= x <= high_x + distance and low_y - distance <= y <= high_y + distance:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Compares the routed wire of each net in two routed DEFs.")
    parser.add_argument("first", help="routed DEF before the change")
    parser.add_argument("second", help="routed DEF after the change")
    parser.add_argument("--table", help="write every net's wire in both layouts to this tab-separated file")
    parser.add_argument("--read-path", default=READ_PATH, help="pattern of the register read path's instances")
    parser.add_argument("--top", type=int, default=10, help="number of largest additions to list")
    args = parser.parse_args()

    # Read both layouts
    first_cells, first, first_total = read_layout(args.first)
    second_cells, second, second_total = read_layout(args.second)
    added = {name: cell for name, cell in second_cells.items()
             if name not in first_cells and not cell[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    removed = {name for name, cell in first_cells.items()
               if name not in second_cells and not cell[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    print(f"compare_net_wire: {len(added)} cells added, {len(removed)} removed (fill, taps and decaps aside)")

    # Sort every changed net by kind and role
    read_path = re.compile(args.read_path)
    repair_buffer = re.compile(REPAIR_BUFFER)
    register_master = re.compile(REGISTER_MASTER)
    rows = []
    for name in sorted(first.keys() | second.keys()):
        before = first.get(name, {}).get("length", 0.0)
        after = second.get(name, {}).get("length", 0.0)
        kind = kind_of(name, first, second)
        role = ""
        if kind:
            both = [net for net in (first.get(name), second.get(name)) if net]
            role = role_of(both, added, removed, read_path, repair_buffer, register_master)
        rows.append((name, kind or "unchanged", role, before, after, after - before))
    changed = [row for row in rows if row[1] != "unchanged"]
    print(f"compare_net_wire: {len(changed)} nets with a new route, "
          f"{sum(1 for row in changed if abs(row[5]) > 1e-9)} of them with a new length")

    # Write the table of every net
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("net\tkind\trole\tfirst_um\tsecond_um\tchange_um\n")
            for name, kind, role, before, after, change in rows:
                handle.write(f"{name}\t{kind}\t{role}\t{before:.3f}\t{after:.3f}\t{change:+.3f}\n")
        print(f"compare_net_wire: wrote {len(rows)} nets to {args.table}")

    # Summarize by kind and role
    print(f"{'kind':<12} {'role':<15} {'nets':>6} {'first um':>11} {'second um':>11} {'change um':>11}")
    for kind, description in KINDS:
        for role in ROLES:
            group = [row for row in changed if row[1] == kind and row[2] == role]
            if group:
                print(f"{kind:<12} {role:<15} {len(group):>6} {sum(row[3] for row in group):>11.3f} "
                      f"{sum(row[4] for row in group):>11.3f} {sum(row[5] for row in group):>+11.3f}")
        group = [row for row in changed if row[1] == kind]
        if group:
            print(f"{kind:<12} {'all':<15} {len(group):>6} {sum(row[3] for row in group):>11.3f} "
                  f"{sum(row[4] for row in group):>11.3f} {sum(row[5] for row in group):>+11.3f}  ({description})")
    print(f"compare_net_wire: {first_total:.3f} um to {second_total:.3f} um, "
          f"{second_total - first_total:+.3f} um ({100.0 * (second_total / first_total - 1.0):+.2f}%)")

    # Check the detoured nets against the added cells
    places = [cell[1] for cell in added.values() if cell[1]]
    detoured = [row[0] for row in changed if row[1] == "detoured"]
    close = sum(1 for name in detoured if near(first[name]["segments"], places, NEAR_UM))
    print(f"compare_net_wire: {close} of {len(detoured)} detoured nets had wire within {NEAR_UM} um "
          f"of an added cell's origin")

    # List the largest additions
    largest = sorted(changed, key=lambda row: -row[5])[:args.top]
    width = max((len(row[0]) for row in largest), default=0)
    print(f"compare_net_wire: {args.top} largest additions")
    for name, kind, role, before, after, change in largest:
        print(f"  {name:<{width}} {kind:<12} {role:<15} {before:>9.3f} {after:>9.3f} {change:>+9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
