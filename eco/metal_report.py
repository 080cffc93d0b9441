#!/usr/bin/env python3
# Report of the metal-only revision m1

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {'ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'}


def via_layers(tech_lef, def_path):
    """Layers of every via of the kit and of the DEF"""
    layers = {}
    via = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == 'VIA':
            via = words[1]
            layers[via] = []
        elif via and len(words) >= 2 and words[0] == 'LAYER':
            layers[via].append(words[1])
        elif via and words[:2] == ['END', via]:
            via = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith('VIAS'):
                inside = True
            elif line.startswith('END VIAS'):
                break
            elif inside and line.strip().startswith('-'):
                name = line.split()[1]
                found = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', line)
                if found:
                    layers[name] = list(found.groups())
                else:
                    layers[name] = sorted(set(re.findall(r'\+ RECT (\S+)', line)))
    return layers


def read_def(path):
    """Components, pins of each net and the routed elements of each net and special net"""
    components = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ''
            if line[:1] != ' ' and head in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
                section = head
                continue
            if line.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            words = text.split()
            if not words or words[0] != '-':
                continue
            name = words[1].replace('\\', '')
            if section == 'COMPONENTS':
                placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
                components[name] = (words[2],) + ((int(placed.group(1)), int(placed.group(2)), placed.group(3))
                                                   if placed else (None, None, None))
            else:
                target = nets if section == 'NETS' else special
                target[name] = text
    return components, nets, special


def net_pins(text):
    head = text.split('+', 1)[0]
    return sorted((inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head))


def route_elements(text, vias):
    """Wires, vias and patches of a net as comparable tuples, with the layers each one occupies"""
    body = text.split('+ ROUTED', 1)
    if len(body) < 2:
        body = text.split('+ FIXED', 1)
    if len(body) < 2:
        return Counter()
    tokens = ('ROUTED ' + body[1]).replace('(', ' ( ').replace(')', ' ) ').split()
    elements = Counter()
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in KEYWORDS:
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token in ('+', ';') or token.startswith('SHAPE') or token in ('USE', 'SIGNAL', 'CLOCK', 'POWER', 'GROUND'):
            index += 1
            continue
        if token in ('TAPER',):
            index += 1
            continue
        if token in ('TAPERRULE', 'STYLE', 'MASK', 'SHAPE'):
            index += 2
            continue
        if token == '(':
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(')', index)
            x = int(x) if x != '*' else point[0]
            y = int(y) if y != '*' else point[1]
            if point is not None:
                (x1, y1), (x2, y2) = sorted([point, (x, y)])
                elements[('wire', layer, x1, y1, x2, y2)] += 1
            point = (x, y)
            index = close + 1
            continue
        if token == 'RECT':
            values = [int(value) for value in tokens[index + 2:index + 6]]
            elements[('rect', layer, point[0] + values[0], point[1] + values[1], point[0] + values[2],
                      point[1] + values[3])] += 1
            index += 7
            continue
        if token == 'VIRTUAL':
            index += 5
            continue
        if token in vias:
            elements[('via', token, point[0], point[1])] += 1
            others = [name for name in vias[token] if name != layer and re.match(r'M\d', name)]
            if others:
                layer = others[0]
            index += 1
            continue
        raise ValueError(f'unparsed token {token!r} in the wiring of {text.split()[1]}')
    return elements


def layer_key(layer):
    return int(re.sub(r'\D', '', layer) or 0), layer


def element_layers(element, vias):
    if element[0] == 'via':
        return vias[element[1]]
    return [element[1]]


def element_length(element):
    if element[0] != 'wire':
        return 0
    return abs(element[4] - element[2]) + abs(element[5] - element[3])


def main():
    parser = argparse.ArgumentParser(description='Report of the metal-only revision m1')
    parser.add_argument('--before', required=True, help='DEF of the input layout')
    parser.add_argument('--after', required=True, help='DEF of the edited layout')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--spares', default='spare_*')
    parser.add_argument('--layers', nargs='+', required=True, help='layers that the change may touch')
    parser.add_argument('--equivalence', required=True, help='verdict of the equivalence check')
    parser.add_argument('--timing', help='timing estimate of the edited layout (key, value)')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print('metal_report: reading both layouts', flush=True)
    vias = via_layers(args.tech_lef, args.after)
    before_cells, before_nets, before_special = read_def(args.before)
    after_cells, after_nets, after_special = read_def(args.after)
    units = 1000.0
    for line in open(args.after):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
            break
    with open(args.edits, newline='') as handle:
        edits = list(csv.DictReader(handle, delimiter='\t'))

    # Cells
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1:] != after_cells[name][1:])
    changed_master = sorted(name for name in set(before_cells) & set(after_cells)
                            if before_cells[name][0] != after_cells[name][0])

    # Nets: connections and wiring
    print('metal_report: comparing the wiring of every net', flush=True)
    connected = []
    rerouted = []
    layer_added = Counter()
    layer_removed = Counter()
    length_before = Counter()
    length_after = Counter()
    touched_layers = set()
    for name in sorted(set(before_nets) | set(after_nets)):
        before = before_nets.get(name, '')
        after = after_nets.get(name, '')
        if before == after:
            continue
        if net_pins(before) != net_pins(after):
            connected.append(name)
        old = route_elements(before, vias) if before else Counter()
        new = route_elements(after, vias) if after else Counter()
        if old == new:
            continue
        rerouted.append(name)
        for element, count in (new - old).items():
            for layer in element_layers(element, vias):
                touched_layers.add(layer)
                layer_added[layer] += count
        for element, count in (old - new).items():
            for layer in element_layers(element, vias):
                touched_layers.add(layer)
                layer_removed[layer] += count
        for element, count in old.items():
            if element[0] == 'wire':
                length_before[element[1]] += element_length(element) * count
        for element, count in new.items():
            if element[0] == 'wire':
                length_after[element[1]] += element_length(element) * count
    special_changed = sorted(name for name in set(before_special) | set(after_special)
                             if before_special.get(name) != after_special.get(name))

    # Spares used, with their distance to the cells on the nets they now drive
    spare = re.compile('^' + re.escape(args.spares).replace(r'\*', '.*') + '$')
    used = sorted({row['instance'] for row in edits if spare.match(row['instance'])})
    pins_of = {}
    for name in used:
        for row in edits:
            if row['instance'] == name and row['action'] == 'connect':
                pins_of.setdefault(name, []).append((row['pin'], row['net']))
    spare_rows = []
    for name in used:
        master, x, y, _ = after_cells[name]
        driven = [net for pin, net in pins_of.get(name, []) if pin in ('Y', 'QN')]
        others = [after_cells[inst] for net in driven for inst, _ in net_pins(after_nets.get(net, ''))
                  if inst != name and inst in after_cells]
        if others:
            cx = sum(cell[1] for cell in others) / len(others)
            cy = sum(cell[2] for cell in others) / len(others)
            distance = (abs(cx - x) + abs(cy - y)) / units
        else:
            distance = float('nan')
        spare_rows.append((name, master, x / units, y / units, distance, ', '.join(driven)))

    outside = sorted(touched_layers - set(args.layers))
    failures = []
    if added or removed or moved or changed_master:
        failures.append(f'cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, '
                        f'with another master {len(changed_master)}')
    if special_changed:
        failures.append(f'supply wiring changed: {", ".join(special_changed)}')
    if outside:
        failures.append(f'layers outside {" ".join(args.layers)} changed: {" ".join(outside)}')
    if args.equivalence != 'proved':
        failures.append(f'equivalence: {args.equivalence}')
    timing = {}
    if args.timing:
        with open(args.timing) as handle:
            timing = dict(line.rstrip('\n').split('\t') for line in list(handle)[1:] if '\t' in line)

    lines = ['Metal-only revision m1', '']
    lines.append(f'Input layout:  {args.before}')
    lines.append(f'Edited layout: {args.after}')
    lines.append(f'Edits: {len(edits)} ({sum(1 for row in edits if row["action"] == "connect")} connect, '
                 f'{sum(1 for row in edits if row["action"] == "disconnect")} disconnect)')
    lines.append(f'Equivalence with the m1 synthesis: {args.equivalence}')
    lines.append('')
    lines.append('Cells')
    lines.append(f'  added {len(added)}, removed {len(removed)}, moved {len(moved)}, '
                 f'master changed {len(changed_master)}, of {len(after_cells)} (fill and taps included)')
    for name in (added + removed + moved + changed_master)[:20]:
        lines.append(f'  {name}')
    lines.append('')
    lines.append('Spare cells used')
    lines.append(f'  {"instance":<22} {"cell":<22} {"x um":>8} {"y um":>8} {"distance um":>12}  drives')
    for name, master, x, y, distance, driven in spare_rows:
        lines.append(f'  {name:<22} {master:<22} {x:8.3f} {y:8.3f} {distance:12.2f}  {driven}')
    lines.append('  The distance runs from the spare to the centre of the other cells on the nets it drives.')
    lines.append('')
    lines.append(f'Nets: {len(connected)} with other connections, {len(rerouted)} routed again, '
                 f'{sum(1 for name in after_nets if name not in before_nets)} new, '
                 f'{sum(1 for name in before_nets if name not in after_nets)} removed')
    for name in rerouted:
        lines.append(f'  {name}')
    lines.append('')
    lines.append('Wiring by layer (nets routed again)')
    lines.append(f'  {"layer":<6} {"shapes added":>13} {"shapes removed":>15} {"length before um":>17} '
                 f'{"length after um":>16} {"added um":>9}')
    order = sorted(set(layer_added) | set(layer_removed) | set(length_before) | set(length_after), key=layer_key)
    total = 0
    for layer in order:
        delta = (length_after[layer] - length_before[layer]) / units
        total += delta
        lines.append(f'  {layer:<6} {layer_added[layer]:13d} {layer_removed[layer]:15d} '
                     f'{length_before[layer] / units:17.2f} {length_after[layer] / units:16.2f} {delta:9.2f}')
    lines.append(f'  Wire length added: {total:.2f} um')
    lines.append(f'  Layers touched: {" ".join(sorted(touched_layers, key=layer_key)) or "none"} '
                 f'(allowed: {" ".join(args.layers)})')
    lines.append(f'  Supply wiring: {"unchanged" if not special_changed else "changed"}')
    if timing:
        lines.append('')
        lines.append('Timing estimate of the edited layout, kit extraction (ps)')
        for key, value in timing.items():
            lines.append(f'  {key:<12} {value}')
    lines.append('')
    lines.append('Result: ' + ('PASS' if not failures else 'FAIL: ' + '; '.join(failures)))
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print(f'metal_report: {len(used)} spares, {len(rerouted)} nets routed again, {total:.2f} um of wire added, '
          f'layers {" ".join(sorted(touched_layers, key=layer_key))}, cells added {len(added)} removed {len(removed)} '
          f'moved {len(moved)}')
    print('metal_report: ' + ('PASS' if not failures else 'FAIL: ' + '; '.join(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
