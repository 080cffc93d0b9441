#!/usr/bin/env python3
# Functional patch of a routed netlist from the synthesis of changed RTL

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_edits import (EditError, Design, read_liberty, read_netlist, read_placement, read_chains, write_chains,  # noqa: E402
                         chain_token, next_element, scan_reach, inverting_scan_flop, cell_kind, distance, centroid,
                         write_spare_list)

WIDTH = 4096
ROUNDS = 24
EXHAUSTIVE_LIMIT = 20
# A scan flop for each plain flop of the synthesis; the layout's flops all carry the scan mux
# Scan outputs: the synthesis ties them, the layout's chains drive them; the chains are patched on their own
SCAN_PORTS = ('scan_out',)
SCAN_MASTER = {'DFFHQNx1': 'SDFHx1', 'DFFHQNx2': 'SDFHx2', 'DFFHQNx3': 'SDFHx3'}


class Side:
    """One netlist with the values of its sources under shared variables"""

    def __init__(self, label, cells, path, ties):
        self.label = label
        instances, assigns, ports = read_netlist(path)
        self.instances, self.assigns, self.ports = instances, assigns, ports
        self.design = Design(cells, instances, assigns, ports)
        self.ties = re.compile(ties)
        self.flops, self.gates, self.macros = {}, {}, {}
        for name, (master, pins) in instances.items():
            info = self.design.info(master)
            if info is None:
                if any(cell_kind(master).startswith(prefix) for prefix in ('fakeram', 'fakeregfile')):
                    self.macros[name] = master
                continue
            if cell_kind(master).startswith('ICG'):
                self.gates[name] = master
            elif info['sequential'] and 'CLK' in info['pins'] and 'D' in info['pins']:
                self.flops[name] = master

    def sources(self):
        """Source net of each variable, with its inversion"""
        result = {}
        design = self.design
        for name in self.flops:
            for pin, net in design.pins(name).items():
                if pin == 'QN':
                    result[net] = (f'reg:{name}', 1)
                elif pin == 'Q':
                    result[net] = (f'reg:{name}', 0)
        for port, direction in self.ports.items():
            if direction == 'input':
                result[port] = (f'port:{port}', 0)
        for name, (master, pins) in self.instances.items():
            if self.ties.search(name):
                for pin, net in pins.items():
                    result[net] = (f'tie:{name}', 0)
        return result


def macro_outputs(side, lef_pins):
    """Nets that the macros drive, from the pin directions of their Liberty or LEF"""
    result = {}
    for name, master in side.macros.items():
        for pin, net in side.design.pins(name).items():
            if lef_pins.get((master, re.sub(r'\[\d+\]$', '', pin))) == 'output':
                result[net] = (f'macro:{name}/{pin}', 0)
    return result


def read_macro_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        cell = current = None
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                current = match.group(1)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and cell:
                directions[(cell, current)] = match.group(1)
    return directions


class Evaluator:
    """Bit-parallel values of nets of one side under a table of variable values"""

    def __init__(self, side, sources, values, mask):
        self.side = side
        self.mask = mask
        self.memo = {}
        for net, (variable, inversion) in sources.items():
            value = values.get(variable)
            if value is not None:
                self.memo[net] = value ^ mask if inversion else value
        self.unknown = set()

    def value(self, net):
        if net not in self.memo:
            patterns = {}
            self.side.design.simulate(net, patterns, self.mask, self.memo, random.Random(0))
            self.unknown.update(patterns)
        return self.memo[net]


def compare_points(side):
    """Pins whose function the two netlists must share: register data, clock gate enables, macro inputs and outputs"""
    design = side.design
    points = {}
    for name in side.flops:
        points[('reg', name)] = (name, 'D')
    for name in side.gates:
        points[('gate', name)] = (name, 'ENA')
    for name in side.macros:
        for pin, net in design.pins(name).items():
            # Clock pins are the tree's, not the function's
            if re.search(r'clk', pin, re.I):
                continue
            if net in design.driver and design.driver[net][0] != name:
                points[('macro', f'{name}/{pin}')] = (name, pin)
    for port, direction in side.ports.items():
        if direction == 'output' and not port.startswith(SCAN_PORTS):
            points[('port', port)] = ('=', port)
    return points


def point_net(side, point):
    name, pin = point
    if name == '=':
        return pin
    return side.design.pins(name).get(pin)


def variable_values(variables, generator, width, levels):
    """A word of patterns for each variable. Level k > 0 is the AND of k + 1 random words (ones at 2**-(k+1)),
    level -k their OR, so that rare minterms such as one register address also appear."""
    values = {}
    for variable in sorted(variables):
        level = generator.choice(levels)
        value = generator.getrandbits(width)
        for _ in range(abs(level)):
            other = generator.getrandbits(width)
            value = value & other if level > 0 else value | other
        values[variable] = value
    return values


def exhaustive_columns(count):
    rows = 1 << count
    columns = []
    for index in range(count):
        unit_width = 1 << (index + 1)
        unit = ((1 << (1 << index)) - 1) << (1 << index)
        width = unit_width
        while width < rows:
            unit |= unit << width
            width *= 2
        columns.append(unit)
    return columns, (1 << rows) - 1


def smt_expression(function, pins):
    """SMT-LIB form of a Liberty function; pins maps each pin name to its term"""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()01]', function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == '!':
            return f'(not {atom()})'
        if token == '(':
            inner = either()
            if take() != ')':
                raise EditError(f'unbalanced function "{function}"')
            return inner
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        if token not in pins:
            raise EditError(f'function "{function}" reads {token}, which is no input pin')
        return pins[token]

    def product():
        terms = [atom()]
        while peek() == '*' or (peek() is not None and peek() not in ('+', '^', ')')):
            if peek() == '*':
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        result = terms[0]
        for term in terms[1:]:
            result = f'(xor {result} {term})'
        return result

    def either():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    result = either()
    if position[0] != len(tokens):
        raise EditError(f'unparsed function "{function}"')
    return result


class SmtWriter:
    """Definitions of the nets of both sides over shared variables, for the solver"""

    def __init__(self, sides):
        self.sides = sides
        self.lines = []
        self.defined = set()
        self.variables = {}

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = f'v{len(self.variables)}'
            self.lines.append(f'(declare-const {self.variables[name]} Bool)')
        return self.variables[name]

    def term(self, index, net):
        side, sources = self.sides[index]
        design = side.design
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = f's{index}_{sanitize(current)}'
            if symbol in self.defined:
                stack.pop()
                continue
            constant = design.constant(current)
            source = design.driver.get(current)
            if current in sources:
                variable, inversion = sources[current]
                body = self.variable(variable)
                body = f'(not {body})' if inversion else body
            elif constant is not None:
                body = 'true' if constant else 'false'
            elif source is None or not design.is_logic(source[0]):
                raise EditError(f'net {current} has no known source for the solver')
            else:
                name, pin = source
                inputs = {'A': name[1:]} if name.startswith('=') else design.inputs(name)
                pending = [n for n in inputs.values() if f's{index}_{sanitize(n)}' not in self.defined]
                if pending:
                    stack.extend(pending)
                    continue
                terms = {p: f's{index}_{sanitize(n)}' for p, n in inputs.items()}
                if name.startswith('='):
                    body = terms['A']
                else:
                    function = design.info(design.master(name))['pins'][pin][1]
                    body = smt_expression(function, terms)
            self.lines.append(f'(define-fun {symbol} () Bool {body})')
            self.defined.add(symbol)
            stack.pop()
        return f's{index}_{sanitize(net)}'


def solve_points(pairs, writer, path):
    """For each pair of old and new nets, whether the solver finds an input on which they differ"""
    import subprocess
    checks = []
    for old_net, new_net in pairs:
        left, right = writer.term(0, old_net), writer.term(1, new_net)
        checks.append(f'(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)')
    Path(path).write_text('\n'.join(writer.lines + checks) + '\n')
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ('sat', 'unsat') for answer in answers):
        raise EditError(f'the solver gave {len(answers)} answers for {len(pairs)} checks: {result.stdout[:200]} '
                        f'{result.stderr[:200]}')
    return [answer == 'sat' for answer in answers]


def support_variables(side, sources, net):
    return frozenset(sources[source][0] for source in side.design.support(net) if source in sources)


def main():
    parser = argparse.ArgumentParser(description='Functional patch of a routed netlist from a new synthesis')
    parser.add_argument('--routed', required=True, help='netlist of the routed layout')
    parser.add_argument('--synth', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed layout')
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-liberty', nargs='+', default=[])
    parser.add_argument('--chains', required=True, help='scan chains of the routed layout')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--spare-list', required=True, help="the placement's list of spares and revision ties")
    parser.add_argument('--spare-list-out', required=True)
    parser.add_argument('--ties', default=r'u_revision_ties\.')
    parser.add_argument('--prefix', default='eco_wd')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--netlist-out', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--verify', action='store_true',
                        help='only compare: fail if any compare point of the netlist differs from the synthesis')
    args = parser.parse_args()
    log = []

    def say(text):
        log.append(text)
        print(f'patch: {text}', flush=True)

    try:
        run(args, say)
    except EditError as error:
        say(f'FAILED: {error}')
        Path(args.log).write_text('\n'.join(log) + '\n')
        return 1
    Path(args.log).write_text('\n'.join(log) + '\n')
    return 0


def run(args, say):
    cells = read_liberty(args.liberty)
    macro_pins = read_macro_directions(args.macro_liberty)
    old = Side('routed', cells, args.routed, args.ties)
    new = Side('synthesis', cells, args.synth, args.ties)
    say(f'routed netlist: {len(old.instances)} instances, {len(old.flops)} flops, {len(old.gates)} clock gates; '
        f'synthesis: {len(new.instances)} instances, {len(new.flops)} flops, {len(new.gates)} clock gates')
    old_sources = old.sources()
    old_sources.update(macro_outputs(old, macro_pins))
    new_sources = new.sources()
    new_sources.update(macro_outputs(new, macro_pins))

    # Match registers, gates and macros by name
    added_flops = sorted(set(new.flops) - set(old.flops))
    lost_flops = sorted(set(old.flops) - set(new.flops))
    lost_flops = [name for name in lost_flops if not name.startswith('spare_')]
    if lost_flops:
        raise EditError(f'{len(lost_flops)} registers of the routed netlist are not in the synthesis, such as '
                        f'{lost_flops[0]}; the patch adds logic and registers only')
    if set(new.gates) - set(old.gates):
        raise EditError(f'the synthesis has clock gates that the routed netlist lacks: {sorted(set(new.gates) - set(old.gates))[:3]}')
    say(f'registers added: {len(added_flops)} ({", ".join(added_flops[:4])}{" ..." if len(added_flops) > 4 else ""})')

    old_variables = {variable for variable, _ in old_sources.values()}
    new_variables = {variable for variable, _ in new_sources.values()}
    fresh = new_variables - old_variables
    for variable in sorted(fresh):
        if not variable.startswith('reg:') or variable[4:] not in added_flops:
            raise EditError(f'source {variable} of the synthesis has no counterpart in the routed netlist')

    # Signatures of every net on random and biased patterns
    generator = random.Random(args.seed)
    variables = sorted(old_variables | new_variables)
    biases = [[0], [-1, 0, 1], [-3, -2, 2, 3], [-4, 4], [-2, 0, 2, 4]]
    mask = (1 << WIDTH) - 1
    rounds = []
    for index in range(ROUNDS):
        values = variable_values(variables, generator, WIDTH, biases[index % len(biases)])
        rounds.append((Evaluator(old, old_sources, values, mask), Evaluator(new, new_sources, values, mask)))

    def signature(side_index, net):
        return tuple(pair[side_index].value(net) for pair in rounds)

    # Classify every compare point of the synthesis
    old_points = compare_points(old)
    new_points = compare_points(new)
    changed, decided, wide = [], Counter(), []
    for key in sorted(new_points):
        new_net = point_net(new, new_points[key])
        if key[0] == 'reg' and key[1] in added_flops:
            changed.append(key)
            decided['new register'] += 1
            continue
        if key not in old_points:
            raise EditError(f'compare point {key} of the synthesis is not in the routed netlist')
        old_net = point_net(old, old_points[key])
        if new_net is None or old_net is None:
            raise EditError(f'compare point {key} is unconnected')
        new_support = support_variables(new, new_sources, new_net)
        if new_support & fresh:
            changed.append(key)
            decided['reads a new register'] += 1
            continue
        if signature(0, old_net) != signature(1, new_net):
            changed.append(key)
            decided['differs on patterns'] += 1
            continue
        old_support = support_variables(old, old_sources, old_net)
        union = sorted(old_support | new_support)
        if len(union) <= EXHAUSTIVE_LIMIT:
            columns, full = exhaustive_columns(len(union))
            values = dict(zip(union, columns))
            if Evaluator(old, old_sources, values, full).value(old_net) != \
                    Evaluator(new, new_sources, values, full).value(new_net):
                changed.append(key)
                decided['differs exhaustively'] += 1
            else:
                decided['equal exhaustively'] += 1
        else:
            wide.append((key, len(union)))
    # Points too wide for a truth table go to the solver; any it cannot settle stops the patch
    if wide:
        writer = SmtWriter([(old, old_sources), (new, new_sources)])
        pairs = [(point_net(old, old_points[key]), point_net(new, new_points[key])) for key, _ in wide]
        differs = solve_points(pairs, writer, args.log + '.smt2')
        for (key, _), differ in zip(wide, differs):
            if differ:
                changed.append(key)
                decided['differs by the solver'] += 1
            else:
                decided['equal by the solver'] += 1
        changed.sort()
    unknown = set()
    for pair in rounds:
        unknown |= pair[0].unknown | pair[1].unknown
    if unknown:
        raise EditError(f'{len(unknown)} nets have no driver and are no known source, such as {sorted(unknown)[:3]}')
    Path(args.log + '.wide').write_text(''.join(f'{kind} {name} {count}\n' for (kind, name), count in wide))
    for reason, count in sorted(decided.items()):
        say(f'compare points: {count} {reason}')
    say(f'changed compare points: {len(changed)}: {", ".join(f"{kind} {name}" for kind, name in changed)}')
    if args.verify:
        if changed or added_flops:
            raise EditError(f'{len(changed)} compare points differ from the synthesis')
        say(f'verified: every one of {len(new_points)} compare points equals the synthesis')
        return

    # Nets of the routed netlist by signature, for reuse
    by_signature = {}
    order = sorted(old.design.driver)
    for net in order:
        source = old.design.driver[net]
        if net in old_sources and old_sources[net][0].startswith('tie:'):
            continue
        if source[0].startswith('=') or not (old.design.is_logic(source[0]) or net in old_sources):
            continue
        if old.design.constant(net) is not None:
            continue
        master = '' if source[0].startswith('=') else old.design.master(source[0])
        if cell_kind(master).startswith(('HB', 'TIE')) or source[0].startswith('spare_'):
            continue
        key = signature(0, net)
        ones = sum(bin(value).count('1') for value in key)
        if ones < WIDTH // 64 or ones > ROUNDS * WIDTH - WIDTH // 64:
            continue
        by_signature.setdefault(key, net)

    old_by_variable = {}
    for net in sorted(old_sources):
        old_by_variable.setdefault(old_sources[net], net)

    # Build each changed cone from the synthesis, reusing routed nets of equal function
    places = read_placement(args.def_path, args.lef)
    patch, new_cells, net_map, copied = [], {}, {}, {}
    counter = [0]
    constants = {}

    def fresh_name(kind, unit):
        counter[0] += 1
        return f'{unit}.{args.prefix}_{kind}_{counter[0]}' if unit else f'{args.prefix}_{kind}_{counter[0]}'

    def unit_of(name):
        match = re.match(r'(u_[A-Za-z0-9_]+)\.', name)
        return match.group(1) if match else ''

    def routed_net(net, unit):
        """The routed net that carries the synthesis net's function, copying cells where none does"""
        if net in net_map:
            return net_map[net]
        constant = new.design.constant(net)
        if constant is not None and net not in new_sources:
            cell = fresh_name('tie', unit)
            master, pin = ('TIEHIx1_ASAP7_75t_L', 'H') if constant else ('TIELOx1_ASAP7_75t_L', 'L')
            net_map[net] = sanitize(cell)
            new_cells[cell] = (master, {pin: net_map[net]}, unit)
            copied[cell] = f'constant {constant}'
            return net_map[net]
        if net in new_sources:
            variable, inversion = new_sources[net]
            if variable.startswith('reg:') and variable[4:] in added_flops:
                net_map[net] = f'{args.prefix}_q_{sanitize(variable[4:])}'
                return net_map[net]
            if variable.startswith('tie:'):
                name = variable[4:]
                target = [n for p, n in old.design.pins(name).items()] if name in old.instances else []
                if not target:
                    raise EditError(f'revision tie {name} is not in the routed netlist')
                net_map[net] = target[0]
                return target[0]
        if net in anchors:
            net_map[net] = anchors[net]
            return net_map[net]
        if net in new_sources and new_sources[net] in old_by_variable:
            net_map[net] = old_by_variable[new_sources[net]]
            return net_map[net]
        source = new.design.driver.get(net)
        if source is None or source[0].startswith('=') or not new.design.is_logic(source[0]):
            raise EditError(f'synthesis net {net} has no routed counterpart and no logic driver to copy')
        name, pin = source
        cell = fresh_name('cell', unit)
        output = sanitize(f'{cell}_{pin.lower()}')
        net_map[net] = output
        pins = {}
        for input_pin, input_net in new.design.inputs(name).items():
            pins[input_pin] = routed_net(input_net, unit)
        for other_pin, other_net in new.design.pins(name).items():
            if other_pin not in pins and other_pin != pin:
                raise EditError(f'synthesis cell {name} has a second output {other_pin}')
        pins[pin] = output
        new_cells[cell] = (new.design.master(name), pins, unit)
        copied[cell] = name
        return output

    # Anchors: routed nets whose patterns equal a synthesis net of the changed cones, each then proved equal exactly,
    # since two functions can agree on every pattern and differ on a rare input such as one register address
    cone_nets, stack = set(), [point_net(new, new_points[key]) for key in changed]
    while stack:
        net = stack.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        source = new.design.driver.get(net)
        if net in new_sources or source is None or source[0].startswith('=') or not new.design.is_logic(source[0]):
            continue
        stack.extend(new.design.inputs(source[0]).values())
    candidates = []
    for net in sorted(cone_nets):
        if net in new_sources and new_sources[net][0].startswith('tie:'):
            continue
        if new.design.constant(net) is not None and net not in new_sources:
            continue
        if support_variables(new, new_sources, net) & fresh:
            continue
        match = by_signature.get(signature(1, net))
        if match is not None:
            candidates.append((match, net))
    anchors, wide_pairs, proved = {}, [], Counter()
    for old_net, new_net in candidates:
        union = sorted(support_variables(old, old_sources, old_net) | support_variables(new, new_sources, new_net))
        if len(union) <= EXHAUSTIVE_LIMIT:
            columns, full = exhaustive_columns(len(union))
            values = dict(zip(union, columns))
            if Evaluator(old, old_sources, values, full).value(old_net) == \
                    Evaluator(new, new_sources, values, full).value(new_net):
                anchors[new_net] = old_net
                proved['by truth table'] += 1
            else:
                proved['refused by truth table'] += 1
        else:
            wide_pairs.append((old_net, new_net))
    if wide_pairs:
        writer = SmtWriter([(old, old_sources), (new, new_sources)])
        for (old_net, new_net), differ in zip(wide_pairs, solve_points(wide_pairs, writer, args.log + '.anchors.smt2')):
            if differ:
                proved['refused by the solver'] += 1
            else:
                anchors[new_net] = old_net
                proved['by the solver'] += 1
    say(f'anchors: {len(cone_nets)} nets in the changed cones, {len(candidates)} with a routed net of equal patterns; '
        + ', '.join(f'{count} {how}' for how, count in sorted(proved.items())))

    sys.setrecursionlimit(100000)
    rewired = []
    for kind, name in changed:
        point = new_points[(kind, name)]
        new_net = point_net(new, point)
        unit = unit_of(name)
        target = routed_net(new_net, unit)
        if kind == 'reg' and name in added_flops:
            continue
        old_point = old_points[(kind, name)]
        rewired.append((old_point, point_net(old, old_point), target))

    # New registers: scan flops on the clock leaf of a register of the same clock
    flop_cells = {}
    for name in added_flops:
        master, pins = new.instances[name]
        unit = unit_of(name)
        kind = re.sub(r'_ASAP7_75t_\w+$', '', master)
        if kind not in SCAN_MASTER:
            raise EditError(f'register {name} is a {master}, which has no scan twin here')
        data = routed_net(pins['D'], unit)
        flop_cells[name] = {'master': master.replace(kind, SCAN_MASTER[kind]), 'D': data,
                            'QN': f'{args.prefix}_q_{sanitize(name)}', 'clock': pins['CLK'], 'unit': unit}

    # Target places: the centre of the pins that each new cell joins, cells before registers
    def pin_points(net, skip):
        points = []
        source = old.design.driver.get(net)
        if source and not source[0].startswith('=') and source[0] in places:
            points.append(places[source[0]][1:])
        for reader, _ in old.design.readers.get(net, []):
            if reader in places and reader != skip:
                points.append(places[reader][1:])
        return points

    routed_reader = {}
    for (name, pin), old_net, target in rewired:
        routed_reader.setdefault(target, []).append(name)
    new_readers = {}
    for cell, (master, pins, unit) in new_cells.items():
        for pin, net in pins.items():
            new_readers.setdefault(net, []).append(cell)
    for name, flop in flop_cells.items():
        new_readers.setdefault(flop['D'], []).append(name)
        new_readers.setdefault(flop['QN'], [])

    location = {}
    for _ in range(8):
        for cell in list(new_cells) + list(flop_cells):
            pins = new_cells[cell][1] if cell in new_cells else {'D': flop_cells[cell]['D'], 'QN': flop_cells[cell]['QN']}
            points = []
            for net in pins.values():
                points += pin_points(net, cell)
                points += [location[other] for other in new_readers.get(net, []) if other in location and other != cell]
                points += [places[reader][1:] for reader in routed_reader.get(net, []) if reader in places]
            if points:
                location[cell] = centroid(points)
    unplaced = [cell for cell in list(new_cells) + list(flop_cells) if cell not in location]
    for cell in unplaced[:3]:
        pins = new_cells[cell][1] if cell in new_cells else flop_cells[cell]
        say(f'unplaced {cell}: {pins}, readers {[new_readers.get(net) for net in pins.values() if isinstance(net, str)]}')
    if unplaced:
        raise EditError(f'{len(unplaced)} new cells join no placed pin, such as {unplaced[0]}')

    # Clock leaves: the leaf net of the nearest routed register that the synthesis clocks from the same net
    clock_groups = {}
    for name in old.flops:
        if name in new.flops:
            clock_groups.setdefault(new.design.pins(name)['CLK'], []).append(name)
    for name, flop in flop_cells.items():
        group = [other for other in clock_groups.get(flop['clock'], []) if other in places]
        if not group:
            raise EditError(f'no routed register shares the clock {flop["clock"]} of {name}')
        nearest = min(group, key=lambda other: (distance(places[other][1:], location[name]), other))
        flop['leaf'] = old.design.pins(nearest)['CLK']
        flop['leaf_flop'] = nearest
        say(f'clock: {name} on leaf {flop["leaf"]} of {nearest}, '
            f'{distance(places[nearest][1:], location[name]):.1f} um away')

    # Scan: each new flop follows the nearest chain flop of its leaf, on the shortest chains first
    text, chains = read_chains(args.chains)
    base_length = {chain['chain']: len(chain['names']) for chain in chains}
    scan_rows = []
    links = {}
    for name in sorted(flop_cells, key=lambda n: location[n]):
        flop = flop_cells[name]
        candidates = []
        for chain in chains:
            for position, member in enumerate(chain['names']):
                if member in old.instances and old.design.pins(member).get('CLK') == flop['leaf']:
                    candidates.append((len(chain['names']) - base_length[chain['chain']], chain['chain'],
                                       distance(places[member][1:], location[name]), position, member))
        if not candidates:
            raise EditError(f'no chain flop is on leaf {flop["leaf"]} of {name}')
        added, number, _, position, member = min(candidates, key=lambda item: (item[0], item[2], item[4]))
        chain = next(item for item in chains if item['chain'] == number)
        links[name] = (chain, position, member)
        chain['names'].insert(position + 1, name)
        chain['tokens'].insert(position + 1, chain_token(name))
        chain['changed'] = True

    # Apply the links to the netlist in chain order, so that two new flops in a row link to each other
    pending_links = {}
    for name, (chain, position, member) in links.items():
        pending_links.setdefault(chain['chain'], []).append(name)
    for number, names in sorted(pending_links.items()):
        chain = next(item for item in chains if item['chain'] == number)
        for name in sorted(names, key=chain['names'].index):
            index = chain['names'].index(name)
            before = chain['names'][index - 1]
            flop_cells[name]['SE'] = old.design.pins(chain['names'][index - 1]).get('SE') if before in old.instances \
                else flop_cells[before]['SE']
    lengths = sorted(len(chain['names']) for chain in chains if chain['chain'] != 31)
    say(f'scan: {len(links)} flops linked; core chains now {lengths[0]} to {lengths[-1]} flops')

    # Rows of the patch
    rows = []
    for cell, (master, pins, unit) in sorted(new_cells.items()):
        x, y = location[cell]
        rows.append(('add', cell, master, f'{x:.3f}', f'{y:.3f}', f'logic of {unit or "the top"} (synthesis cell {copied[cell]})'))
    for name, flop in sorted(flop_cells.items()):
        x, y = location[name]
        rows.append(('add', name, flop['master'], f'{x:.3f}', f'{y:.3f}', 'register added by the change'))
    for cell, (master, pins, unit) in sorted(new_cells.items()):
        for pin, net in sorted(pins.items()):
            rows.append(('connect', cell, pin, net, '', 'new logic'))
    for name, flop in sorted(flop_cells.items()):
        rows.append(('connect', name, 'D', flop['D'], '', 'register data'))
        rows.append(('connect', name, 'QN', flop['QN'], '', 'register output'))
        rows.append(('connect', name, 'CLK', flop['leaf'], '', f'clock leaf of {flop["leaf_flop"]}'))
        rows.append(('connect', name, 'SE', flop['SE'], '', 'scan enable of the chain flop before it'))
    for (name, pin), old_net, target in rewired:
        rows.append(('disconnect', name, pin, old_net, '', 'function changed'))
        rows.append(('connect', name, pin, target, '', 'function changed'))

    # Scan links: SI of each new flop reads the link after the flop before it, and the next element reads the new flop
    patched = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for cell, (master, pins, unit) in new_cells.items():
        patched[cell] = (master, dict(pins))
    for name, flop in flop_cells.items():
        patched[name] = (flop['master'], {'D': flop['D'], 'QN': flop['QN'], 'CLK': flop['leaf'], 'SE': flop['SE']})
    for (name, pin), old_net, target in rewired:
        patched[name][1][pin] = target
    for number, names in sorted(pending_links.items()):
        chain = next(item for item in chains if item['chain'] == number)
        for name in sorted(names, key=lambda n: -chain['names'].index(n)):
            index = chain['names'].index(name)
            before = chain['names'][index - 1]
            design = Design(cells, patched, old.assigns, old.ports)
            probe = dict(chain, names=[n for n in chain['names'] if n != name])
            target, target_pin = next_element(design, probe, index - 1)
            link = patched[target][1][target_pin]
            patched[name][1]['SI'] = link
            patched[target][1][target_pin] = flop_cells[name]['QN']
            rows.append(('connect', name, 'SI', link, '', f'scan chain {number} after {before}'))
            rows.append(('disconnect', target, target_pin, link, '', f'scan chain {number}: {name} joins before it'))
            rows.append(('connect', target, target_pin, flop_cells[name]['QN'], '', f'scan chain {number}'))

    # Sweep the routed cells that no pin reads any longer
    design = Design(cells, patched, old.assigns, old.ports)
    removed = []
    stack = [old_net for _, old_net, _ in rewired]
    while stack:
        net = stack.pop()
        if design.readers.get(net) or design.ports.get(net) == 'output':
            continue
        source = design.driver.get(net)
        if source is None or source[0].startswith('=') or source[0] in new_cells:
            continue
        name = source[0]
        if not design.is_logic(name) or name.startswith('spare_') or old.ties.search(name):
            continue
        if any(design.readers.get(output) for output in design.output_nets(name)):
            continue
        inputs = list(design.inputs(name).values())
        master = design.master(name)
        del patched[name]
        removed.append((name, master))
        design = Design(cells, patched, old.assigns, old.ports)
        stack.extend(inputs)
    for name, master in removed:
        rows.append(('remove', name, master, '', '', 'no longer read'))
    say(f'patch: {len(new_cells)} logic cells and {len(flop_cells)} registers added '
        f'({", ".join(f"{count} {kind}" for kind, count in Counter(cell_kind(m) for m, _, _ in new_cells.values()).most_common())}), '
        f'{len(rewired)} pins moved to new functions, {len(removed)} cells removed')

    # Revision ties that gain or lose every reader swap their use in the spare list
    tie_use = {}
    for name, (master, pins) in old.instances.items():
        if not old.ties.search(name):
            continue
        for pin, net in pins.items():
            before, after = bool(old.design.readers.get(net)), bool(design.readers.get(net))
            if before != after:
                tie_use[name] = 'used' if after else 'open'
                say(f'revision tie {name} is now {tie_use[name]}')
    write_spare_list(args.spare_list, args.spare_list_out, tie_use)

    write_chains(args.chains_out, text, chains)
    with open(args.patch, 'w') as handle:
        handle.write('# action\tinstance\tmaster or pin\tnet or x\ty\treason\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')
    write_netlist(args.netlist_out, args.routed, patched, old)
    say(f'wrote {args.patch}, {args.netlist_out} and {args.chains_out}')


def sanitize(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')


def net_token(name, ports):
    """A net as Verilog writes it: port bits and plain words as they are, other names escaped"""
    if name in ports or re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def write_netlist(path, source, instances, side):
    """The routed netlist's text with removed instances dropped, moved pins rewritten and new instances added"""
    text = Path(source).read_text()
    old = side.instances
    removed = set(old) - set(instances)
    added = [name for name in sorted(instances) if name not in old]
    changed = {name: {pin: net for pin, net in instances[name][1].items() if old[name][1].get(pin) != net}
               for name in instances if name in old and instances[name][1] != old[name][1]}
    output, position = [], 0
    for match in re.finditer(r'^ *(\S+) +(\\\S+|\S+) *\(.*?\);\n', text, re.M | re.S):
        name = match.group(2).lstrip('\\')
        if match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        if name in removed:
            output.append(text[position:match.start()])
            position = match.end()
            removed.discard(name)
        elif name in changed:
            statement = match.group(0)
            for pin, net in changed[name].items():
                if pin in old[name][1]:
                    statement, count = re.subn(r'\.' + pin + r'\(\s*(\\\S+\s|[^\s()]+)\s*\)',
                                               lambda _: f'.{pin}({net_token(net, side.ports)})', statement)
                    if count != 1:
                        raise EditError(f'pin {pin} of {name} is not found once in the netlist text')
                else:
                    statement = statement.replace(');\n', f',\n    .{pin}({net_token(net, side.ports)}));\n')
            output.append(text[position:match.start()] + statement)
            position = match.end()
            del changed[name]
    if removed or changed:
        raise EditError(f'{len(removed)} removed and {len(changed)} changed instances not found in {source}')
    rest = text[position:]
    end = rest.rindex('endmodule')
    nets = {net for name in added for net in instances[name][1].values()}
    known = {net for _, pins in old.values() for net in pins.values()} | set(side.ports)
    wires = ''.join(f' wire {net_token(net, side.ports)};\n' for net in sorted(nets - known))
    lines = []
    for name in added:
        master, pins = instances[name]
        connections = ',\n    '.join(f'.{pin}({net_token(net, side.ports)})' for pin, net in sorted(pins.items()))
        lines.append(f' {master} {net_token(name, {})} ({connections});')
    output.append(rest[:end] + '\n'.join(lines) + '\n' + rest[end:])
    # New wires go ahead of every instance, since a net must be declared before its first use
    result = ''.join(output)
    first = re.search(r'^ wire ', result, re.M)
    if first is None:
        raise EditError(f'{source} declares no wire')
    Path(path).write_text(result[:first.start()] + wires + result[first.start():])


if __name__ == '__main__':
    sys.exit(main())
