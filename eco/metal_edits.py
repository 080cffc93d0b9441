#!/usr/bin/env python3
# Edit list of the metal-only revision m1

import argparse
import csv
import gzip
import random
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|R|SL)$')
SPARE_LOGIC = ('NAND2', 'NOR2', 'AOI22', 'XOR2', 'INV', 'BUF')


class EditError(Exception):
    pass


def cell_kind(master):
    """Function family of a master, without drive and threshold: NAND2x1_ASAP7_75t_L gives NAND2"""
    base = VT_SUFFIX.sub('', master)
    return re.sub(r'x[0-9p]+[a-zA-Z]*$', '', base)


def block_end(text, start):
    depth, index = 1, start
    while depth:
        close = text.find('}', index)
        open_ = text.find('{', index)
        if close < 0:
            raise EditError('unbalanced braces in a Liberty file')
        if 0 <= open_ < close:
            depth += 1
            index = open_ + 1
        else:
            depth -= 1
            index = close + 1
    return index


def top_level(text):
    """Text of a group without its nested groups"""
    parts, depth, last = [], 0, 0
    for match in re.finditer(r'[{}]', text):
        if match.group() == '{':
            if depth == 0:
                parts.append(text[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = match.end()
    parts.append(text[last:])
    return ''.join(parts)


def read_liberty(paths):
    """Pins, directions and functions of every cell, keyed by the master name without threshold suffix"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = block_end(text, match.end())
            body = text[match.end():end - 1]
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]', body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                own = top_level(body[pin.end():block_end(body, pin.end()) - 1])
                direction = re.search(r'direction\s*:\s*"?(\w+)', own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[VT_SUFFIX.sub('', match.group(1))] = {'pins': pins, 'sequential': sequential}
    return cells


def read_netlist(path):
    """Instances (master, pin to net), assigns and port directions of a flat gate netlist"""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    instances, assigns, ports = {}, [], {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('module', 'endmodule', 'wire'):
            continue
        if keyword in ('input', 'output', 'inout'):
            rest = statement.split(None, 1)[1]
            bus = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            names = (bus.group(3) if bus else rest).split(',')
            for name in names:
                name = name.strip().lstrip('\\')
                if bus:
                    high, low = sorted((int(bus.group(1)), int(bus.group(2))), reverse=True)
                    for bit in range(low, high + 1):
                        ports[f'{name}[{bit}]'] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$', statement)
            if not match:
                raise EditError(f'{path}: unparsed assign: {statement[:120]}')
            assigns.append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise EditError(f'{path}: unparsed statement: {statement[:120]}')
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)', match.group(3)):
            value = pin.group(2)
            if value is None:
                continue
            if value.startswith('{'):
                # A bus pin on a concatenation: one entry per bit, the first net on the highest bit
                bits = [bit.strip() for bit in re.findall(r'\\\S+\s|[^\s,{}]+', value)]
                for position, net in enumerate(bits):
                    pins[f'{pin.group(1)}[{len(bits) - 1 - position}]'] = net.lstrip('\\')
            else:
                pins[pin.group(1)] = value.lstrip('\\')
        instances[match.group(2).lstrip('\\')] = (match.group(1), pins)
    return instances, assigns, ports


def read_placement(def_path, lef_paths):
    """Centre of every placed component in um, from the DEF and the cell sizes of the LEFs"""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    places, units, inside = {}, 1000.0, False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)',
                                 line)
                if match:
                    name = match.group(1).replace('\\', '')
                    width, height = sizes.get(match.group(2), (0.0, 0.0))
                    if match.group(5) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    places[name] = (match.group(2), int(match.group(3)) / units + width / 2,
                                    int(match.group(4)) / units + height / 2)
    if not places:
        raise EditError(f'{def_path}: no placed component')
    return places


def revision_value(rtl_path, define):
    """REVISION of the configuration registers under the define"""
    text = Path(rtl_path).read_text()
    block = re.search(r'`ifdef\s+' + re.escape(define) + r'\b(.*?)`else', text, re.S)
    if not block:
        raise EditError(f'{rtl_path}: no `ifdef {define} block')
    value = re.search(r'\bREVISION\s*=\s*\d*\'h([0-9a-fA-F]+)', block.group(1))
    if not value:
        raise EditError(f'{rtl_path}: no REVISION under {define}')
    return int(value.group(1), 16)


def liberty_expression(function, pins):
    """Python expression of a Liberty function over integer truth tables"""
    expression = function
    for name in sorted(pins, key=len, reverse=True):
        expression = re.sub(r'\b' + name + r'\b', f'v["{name}"]', expression)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'[A-Za-z_]\w*(?![\w"\]])', re.sub(r'v\["\w+"\]', '', expression)):
        raise EditError(f'function "{function}" has names that are no pins')
    return compile(expression, function, 'eval')


class Design:
    def __init__(self, cells, instances, assigns, ports):
        self.cells = cells
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.readers = {}
        self.expressions = {}
        for name, (master, pins) in instances.items():
            info = self.info(master)
            for pin, net in pins.items():
                direction = info['pins'].get(pin, (None, None))[0] if info else 'input'
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.driver[target] = ('=' + source, None)
            self.readers.setdefault(source, []).append(('=' + target, None))
        self.support_memo = {}

    def info(self, master):
        return self.cells.get(VT_SUFFIX.sub('', master))

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def is_logic(self, name):
        """A combinational cell whose output function the Liberty gives"""
        if name.startswith('='):
            return True
        info = self.info(self.master(name))
        if info is None or info['sequential']:
            return False
        return any(direction == 'output' and function for direction, function in info['pins'].values())

    def inputs(self, name):
        if name.startswith('='):
            return {'A': name[1:]}
        info = self.info(self.master(name))
        return {pin: net for pin, net in self.pins(name).items() if info['pins'].get(pin, ('',))[0] == 'input'}

    def output_nets(self, name):
        if name.startswith('='):
            return [name[1:]]
        info = self.info(self.master(name))
        return [net for pin, net in self.pins(name).items() if info['pins'].get(pin, ('',))[0] == 'output']

    def constant(self, net):
        """0 or 1 for a net that a tie cell drives, else None"""
        source = self.driver.get(net)
        if source and not source[0].startswith('=') and self.is_logic(source[0]):
            function = self.info(self.master(source[0]))['pins'][source[1]][1]
            if function.strip() in ('0', '1'):
                return int(function.strip())
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return None

    def support(self, net):
        """Registers, ports and undriven nets that a net depends on through logic"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.constant(current) is not None or not self.is_logic(source[0]):
                self.support_memo[current] = frozenset() if self.constant(current) is not None else \
                    frozenset([current])
                stack.pop()
                continue
            pending = [n for n in self.inputs(source[0]).values() if n not in self.support_memo]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for n in self.inputs(source[0]).values():
                result |= self.support_memo[n]
            self.support_memo[current] = result
            stack.pop()
        return self.support_memo[net]

    def truth(self, net, variables, memo=None):
        """Truth table of a net over the listed source nets, as an integer with one bit per row"""
        rows = 1 << len(variables)
        mask = (1 << rows) - 1
        if memo is None:
            memo = {}
            for index, variable in enumerate(variables):
                memo[variable] = sum(1 << row for row in range(rows) if row >> index & 1)
        if net in memo:
            return memo[net]
        value = self.constant(net)
        if value is not None:
            memo[net] = mask if value else 0
            return memo[net]
        source = self.driver.get(net)
        if source is None or not self.is_logic(source[0]):
            raise EditError(f'net {net} is outside the variables {variables}')
        name, pin = source
        if name.startswith('='):
            memo[net] = self.truth(name[1:], variables, memo)
            return memo[net]
        inputs = self.inputs(name)
        values = {p: self.truth(n, variables, memo) for p, n in inputs.items()}
        key = (self.master(name), pin)
        if key not in self.expressions:
            function = self.info(self.master(name))['pins'][pin][1]
            self.expressions[key] = liberty_expression(function, list(self.info(self.master(name))['pins']))
        memo[net] = eval(self.expressions[key], {}, {'v': values}) & mask
        return memo[net]

    def simulate(self, net, patterns, mask, memo, generator):
        """Value of a net under bit-parallel patterns of its sources; a source without one gets a random one"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value = self.constant(current)
            source = self.driver.get(current)
            if value is not None:
                memo[current] = mask if value else 0
            elif source is None or not self.is_logic(source[0]):
                if current not in patterns:
                    patterns[current] = generator.getrandbits(mask.bit_length())
                memo[current] = patterns[current]
            else:
                name, pin = source
                inputs = {'A': name[1:]} if name.startswith('=') else self.inputs(name)
                pending = [n for n in inputs.values() if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if name.startswith('='):
                    memo[current] = memo[name[1:]]
                else:
                    key = (self.master(name), pin)
                    if key not in self.expressions:
                        function = self.info(self.master(name))['pins'][pin][1]
                        self.expressions[key] = liberty_expression(function, list(self.info(self.master(name))['pins']))
                    values = {p: memo[n] for p, n in inputs.items()}
                    memo[current] = eval(self.expressions[key], {}, {'v': values}) & mask
            stack.pop()
        return memo[net]

    def cone(self, nets):
        """Logic cells behind the nets, up to registers, ports and ties"""
        gates, stack, seen = set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or not self.is_logic(source[0]) or self.constant(net) is not None:
                continue
            gates.add(source[0])
            stack.extend(self.inputs(source[0]).values())
        return gates


def cofactors(table, index, count):
    """Truth tables of a function with variable index at 0 and at 1, over all rows"""
    rows = 1 << count
    low = high = 0
    for row in range(rows):
        base = row & ~(1 << index)
        if table >> base & 1:
            low |= 1 << row
        if table >> (base | 1 << index) & 1:
            high |= 1 << row
    return low, high


def spare_table(kind, values, mask):
    """Output of a spare kind for the truth tables of its inputs"""
    if kind == 'NAND2':
        return ~(values[0] & values[1]) & mask
    if kind == 'NOR2':
        return ~(values[0] | values[1]) & mask
    if kind == 'AOI22':
        return ~(values[0] & values[1] | values[2] & values[3]) & mask
    if kind == 'XOR2':
        return values[0] ^ values[1]
    if kind == 'INV':
        return ~values[0] & mask
    return values[0]


SPARE_INPUTS = {'NAND2': ('A', 'B'), 'NOR2': ('A', 'B'), 'AOI22': ('A1', 'A2', 'B1', 'B2'), 'XOR2': ('A', 'B'),
                'INV': ('A',), 'BUF': ('A',)}


def map_to_spares(target, count, negated_free, limits):
    """Cheapest circuit of spare kinds for a truth table over count variables.

    Each input of the top cell is a variable, its complement or the cluster's tie-low. A complement costs one
    inverter unless negated_free holds the variable, and the output may take one more inverter. A target that is
    a variable, or a free complement, needs no cell.
    """
    rows = 1 << count
    mask = (1 << rows) - 1
    tables = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
    choices = [('tie', None, 0)]
    for index in range(count):
        choices.append(('var', index, tables[index]))
        choices.append(('not', index, ~tables[index] & mask))
    for index in range(count):
        if tables[index] == target:
            return {'kind': 'wire', 'inputs': [('var', index)], 'inverted': False, 'complements': []}
        if index in negated_free and ~tables[index] & mask == target:
            return {'kind': 'wire', 'inputs': [('not', index)], 'inverted': False, 'complements': []}
    best = None
    for kind in ('NAND2', 'NOR2', 'XOR2', 'AOI22', 'INV', 'BUF'):
        if limits.get(kind, 0) < 1:
            continue
        width = len(SPARE_INPUTS[kind])
        for combination in product(choices, width):
            if all(choice[0] == 'tie' for choice in combination):
                continue
            output = spare_table(kind, [choice[2] for choice in combination], mask)
            for inverted in (False, True):
                if (~output & mask if inverted else output) != target:
                    continue
                complements = {choice[1] for choice in combination if choice[0] == 'not'} - set(negated_free)
                inverters = len(complements) + inverted
                if inverters and limits.get('INV', 0) < inverters + (kind == 'INV'):
                    continue
                # An inverted output also leaves the complement on a net, which a later copy may read
                cost = (1 + inverters, not inverted, width, SPARE_LOGIC.index(kind))
                if best is None or cost < best[0]:
                    best = (cost, kind, combination, inverted, complements)
    if best is None:
        return None
    _, kind, combination, inverted, complements = best
    return {'kind': kind, 'inputs': [(choice[0], choice[1]) for choice in combination], 'inverted': inverted,
            'complements': sorted(complements)}


def product(choices, width):
    if width == 0:
        yield ()
        return
    for first in choices:
        for rest in product(choices, width - 1):
            yield (first,) + rest


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Planner:
    def __init__(self, design, places, log):
        self.design = design
        self.places = places
        self.log = log
        self.edits = []
        self.used = set()
        self.new_nets = set()
        self.revision_nets = {}
        self.tie_use = {}

    def place(self, name):
        if name.startswith('='):
            return None
        entry = self.places.get(name)
        if entry is None:
            raise EditError(f'instance {name} of the netlist has no place in the DEF')
        return entry[1], entry[2]

    def net_points(self, net):
        points = []
        source = self.design.driver.get(net)
        if source and not source[0].startswith('='):
            points.append(self.place(source[0]))
        points += [self.place(name) for name, _ in self.design.readers.get(net, []) if not name.startswith('=')]
        return [point for point in points if point]

    def add(self, action, instance, pin, net, reason):
        self.edits.append((action, instance, pin, net, reason))

    def move(self, instance, pin, net, reason):
        old = self.design.pins(instance).get(pin)
        if old is not None:
            self.add('disconnect', instance, pin, old, reason)
        self.add('connect', instance, pin, net, reason)

    def free_spares(self, pattern):
        """Spare logic cells whose inputs sit on tie nets and whose output nothing reads"""
        regex = re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$')
        spares = {}
        for name, (master, pins) in self.design.instances.items():
            if not regex.match(name) or name in self.used:
                continue
            kind = cell_kind(master)
            if kind not in SPARE_LOGIC:
                continue
            info = self.design.info(master)
            tied = all(self.design.constant(net) is not None for pin, net in pins.items()
                       if info['pins'][pin][0] == 'input')
            outputs = [net for pin, net in pins.items() if info['pins'][pin][0] == 'output']
            unread = all(not self.design.readers.get(net) for net in outputs)
            if tied and unread and name in self.places:
                spares.setdefault(kind, []).append(name)
        return spares

    def take_spare(self, spares, kind, point, purpose):
        candidates = [name for name in spares.get(kind, []) if name not in self.used]
        if not candidates:
            raise EditError(f'no free spare {kind} left for {purpose}')
        best = min(candidates, key=lambda name: (distance(self.place(name), point), name))
        self.used.add(best)
        self.log.append(f'spare {best} ({self.design.master(best)}) for {purpose}: '
                        f'{distance(self.place(best), point):.2f} um from the logic it joins')
        return best

    def drive_spare(self, spare, inputs, output_net, reason):
        """Connect a spare's inputs to nets (None keeps its tie) and its output to a new net"""
        design = self.design
        info = design.info(design.master(spare))
        for pin, net in zip(SPARE_INPUTS[cell_kind(design.master(spare))], inputs):
            if net is not None:
                self.move(spare, pin, net, reason)
        output = [pin for pin, (direction, _) in info['pins'].items() if direction == 'output'][0]
        self.move(spare, output, output_net, reason)
        self.new_nets.add(output_net)

    def new_net(self, name):
        if name in self.design.driver or name in self.design.readers or name in self.new_nets:
            raise EditError(f'net {name} exists already')
        return name


def analyse_clear(design, counter_prefix, clear_prefix, log):
    """Pins of the counter's next-state cones that read the clear term, and the reset function beside it"""
    counters = sorted(name for name in design.instances if name.startswith(counter_prefix + '[')
                      and not design.is_logic(name))
    if not counters:
        raise EditError(f'no register {counter_prefix}[N] in the netlist')
    data_nets = []
    for name in counters:
        if 'D' not in design.pins(name):
            raise EditError(f'register {name} has no D pin')
        data_nets.append(design.pins(name)['D'])
    log.append(f'counter: {len(counters)} registers {counter_prefix}[N], next-state cones from their D pins')

    clear_sources = [name for name in design.instances if name.startswith(clear_prefix)
                     and not design.is_logic(name) and design.info(design.master(name))
                     and design.info(design.master(name))['sequential']]
    if len(clear_sources) != 1:
        raise EditError(f'expected one register {clear_prefix}, found {len(clear_sources)}')
    source = clear_sources[0]
    info = design.info(design.master(source))
    outputs = [(pin, net) for pin, net in design.pins(source).items() if info['pins'][pin][0] == 'output']
    if len(outputs) != 1:
        raise EditError(f'register {source} drives {len(outputs)} nets, expected one')
    pin, busy_net = outputs[0]
    # A QN output carries the register's complement, so the clear is active when the net is low
    busy_active = 0 if info['pins'][pin][1] in ('IQN',) or pin.endswith('N') else 1
    log.append(f'clear source: register {source}, output {pin} on net {busy_net}, '
               f'{"active low" if busy_active == 0 else "active high"} on the net')

    cone = design.cone(data_nets)
    log.append(f'cone: {len(cone)} logic cells behind the counter')
    nets = set(data_nets)
    for gate in cone:
        nets.update(design.inputs(gate).values())
        nets.update(design.output_nets(gate))
    dependent = {net for net in nets if busy_net in design.support(net)}

    # Nets that are init_busy ORed with a function R of other sources, or the complement of that
    candidates = {}
    for net in sorted(dependent):
        support = design.support(net)
        if len(support) > 10:
            continue
        variables = sorted(support)
        index = variables.index(busy_net)
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        low, high = cofactors(design.truth(net, variables), index, count)
        active, idle = (high, low) if busy_active else (low, high)
        if active == mask and idle not in (0, mask):
            polarity, rest = 'clear', idle
        elif active == 0 and idle not in (0, mask):
            polarity, rest = 'clear_n', ~idle & mask
        else:
            continue
        others = [v for v in variables if v != busy_net]
        reduced = 0
        for row in range(1 << len(others)):
            full = sum(1 << variables.index(v) for position, v in enumerate(others) if row >> position & 1)
            if rest >> full & 1:
                reduced |= 1 << row
        candidates[net] = (polarity, tuple(others), reduced)
    if not candidates:
        raise EditError('no net of the cone is init_busy ORed with a reset')

    # The reset is the R of the candidate with the fewest sources; candidates with another R are other logic
    smallest = min(len(others) for _, others, _ in candidates.values())
    kinds = {}
    for polarity, others, reduced in candidates.values():
        if len(others) == smallest:
            kinds[(others, reduced)] = kinds.get((others, reduced), 0) + 1
    reset_variables, reset_table = max(kinds, key=lambda key: (kinds[key], key))
    clear = {net: polarity for net, (polarity, others, reduced) in candidates.items()
             if (others, reduced) == (reset_variables, reset_table)}
    busy_only = {net for net in dependent if design.support(net) == frozenset([busy_net])}
    log.append(f'clear nets: {sum(1 for p in clear.values() if p == "clear")} of the clear, '
               f'{sum(1 for p in clear.values() if p == "clear_n")} of its complement; '
               f'reset support {", ".join(reset_variables)}')

    # init_busy must enter the rest of the cone through clear nets alone
    frontier = []
    for gate in sorted(cone):
        if any(net in clear or net in busy_only for net in design.output_nets(gate)):
            continue
        for pin, net in sorted(design.inputs(gate).items()):
            if net in clear:
                frontier.append((gate, pin, net, clear[net]))
            elif net in busy_only:
                raise EditError(f'init_busy reaches {gate}/{pin} ({design.master(gate)}) through net {net}, '
                                'not through the clear term')
    for name, net in zip(counters, data_nets):
        if net in clear:
            frontier.append((name, 'D', net, clear[net]))
        elif net in busy_only:
            raise EditError(f'{name}/D reads init_busy itself')
    return counters, cone, clear, frontier, (list(reset_variables), reset_table), busy_net, 1 - busy_active


def reset_nets(design, reset):
    """Nets anywhere in the design whose function is the reset, in the same polarity"""
    variables, table = reset
    found = []
    for net in design.driver:
        support = design.support(net)
        if support != frozenset(variables):
            continue
        if design.truth(net, variables) == table:
            found.append(net)
    if not found:
        raise EditError('no net carries the reset alone')
    return sorted(found)


def affected_gates(design, cone, frontier, counters):
    """Cone cells whose function changes, and those of them that also feed other registers"""
    counter_data = {(name, 'D') for name in counters}
    changed = set()
    stack = [gate for gate, _, _, _ in frontier if gate in cone]
    while stack:
        gate = stack.pop()
        if gate in changed:
            continue
        changed.add(gate)
        for net in design.output_nets(gate):
            for reader, _ in design.readers.get(net, []):
                if reader in cone:
                    stack.append(reader)
    shared = set()
    memo = {}

    def reaches_other(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        result = False
        for reader, pin in design.readers.get(net, []):
            if reader.startswith('='):
                result = True
            elif design.is_logic(reader):
                result = any(reaches_other(n) for n in design.output_nets(reader))
            else:
                result = (reader, pin) not in counter_data
            if result:
                break
        if net in design.ports and design.ports[net] == 'output':
            result = True
        memo[net] = result
        return result

    for gate in changed:
        if any(reaches_other(net) for net in design.output_nets(gate)):
            shared.add(gate)
    return changed, shared, reaches_other


def shared_order(design, shared):
    """Shared cells with every shared driver before its readers"""
    order, done = [], set()

    def visit(gate, path):
        if gate in done:
            return
        if gate in path:
            raise EditError(f'shared cells form a loop through {gate}')
        for net in design.inputs(gate).values():
            source = design.driver.get(net, (None,))[0]
            if source in shared:
                visit(source, path | {gate})
        done.add(gate)
        order.append(gate)

    for gate in sorted(shared):
        visit(gate, set())
    return order


def plan_clear(planner, counters, cone, clear, frontier, reset, spares, counter_prefix):
    design = planner.design
    log = planner.log
    changed, shared, reaches_other = affected_gates(design, cone, frontier, counters)
    log.append(f'changed cells: {len(changed)}, of them {len(shared)} also feed other registers')

    # Map a copy of each shared cell to spare kinds, with the clear replaced by the reset
    order = shared_order(design, shared)
    limits = {kind: len(names) for kind, names in spares.items()}
    plans = {}
    reset_points = {'clear': [], 'clear_n': []}
    for gate, pin, net, polarity in frontier:
        if gate not in shared:
            reset_points[polarity].append(planner.place(gate))
    for gate in order:
        inputs = design.inputs(gate)
        variables = []
        for pin, net in sorted(inputs.items()):
            source = design.driver.get(net, (None,))[0]
            key = ('reset',) if net in clear else ('copy', source) if source in shared else ('net', net)
            if key not in variables:
                variables.append(key)
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        tables = {key: sum(1 << row for row in range(1 << count) if row >> index & 1)
                  for index, key in enumerate(variables)}
        values = {}
        for pin, net in inputs.items():
            source = design.driver.get(net, (None,))[0]
            if net in clear:
                values[pin] = tables[('reset',)] if clear[net] == 'clear' else ~tables[('reset',)] & mask
            else:
                values[pin] = tables[('copy', source) if source in shared else ('net', net)]
        info = design.info(design.master(gate))
        outputs = [pin for pin, (direction, _) in info['pins'].items() if direction == 'output']
        if len(outputs) != 1:
            raise EditError(f'shared cell {gate} has {len(outputs)} outputs')
        function = info['pins'][outputs[0]][1]
        target = eval(liberty_expression(function, list(values)), {}, {'v': values}) & mask
        negated = [index for index, key in enumerate(variables)
                   if key == ('reset',) or (key[0] == 'copy' and plans[key[1]][1].get('inverted'))]
        circuit = map_to_spares(target, count, negated, limits)
        if circuit is None:
            raise EditError(f'no circuit of the free spare cells makes the function of {gate} ({design.master(gate)})')
        for kind, count_needed in circuit_kinds(circuit).items():
            limits[kind] -= count_needed
        plans[gate] = (variables, circuit)
        for kind, index in circuit['inputs']:
            if kind != 'tie' and variables[index] == ('reset',):
                reset_points['clear' if kind == 'var' else 'clear_n'].append(planner.place(gate))
        log.append(f'copy of {gate} ({design.master(gate)}, {function}): {describe(circuit, variables)}')

    # New reset nets: a spare buffer and a spare inverter, each fed from the nearest net that carries the reset
    reset_carriers = reset_nets(design, reset)
    log.append(f'reset: {len(reset_carriers)} nets carry it, {", ".join(reset_carriers[:6])}'
               f'{" and more" if len(reset_carriers) > 6 else ""}')
    reset_net = {}
    for polarity, kind, name in (('clear', 'BUF', 'm1_reset'), ('clear_n', 'INV', 'm1_reset_n')):
        points = reset_points[polarity]
        if not points:
            continue
        spare = planner.take_spare(spares, kind, centroid(points),
                                   f'{name}, the reset for {len(points)} pin{"s" if len(points) > 1 else ""}')
        spare_point = planner.place(spare)
        reach = {net: min([distance(point, spare_point) for point in planner.net_points(net)] or [float('inf')])
                 for net in reset_carriers}
        feed = min(reset_carriers, key=lambda net: (reach[net], net))
        log.append(f'{name}: {spare} reads reset net {feed}, whose nearest pin is {reach[feed]:.2f} um away')
        reset_net[polarity] = planner.new_net(name)
        planner.drive_spare(spare, [feed], reset_net[polarity], f'{name} from the reset')

    # Build the copies
    copy_nets = {}
    for gate in order:
        variables, circuit = plans[gate]
        point = planner.place(gate)

        def signal(kind, index):
            key = variables[index]
            if key == ('reset',):
                return reset_net['clear' if kind == 'var' else 'clear_n']
            if key[0] == 'copy':
                return copy_nets[key[1]][0 if kind == 'var' else 1]
            return key[1] if kind == 'var' else inverted_inputs[index]

        if circuit['kind'] == 'wire':
            kind, index = circuit['inputs'][0]
            copy_nets[gate] = (signal(kind, index), signal('not' if kind == 'var' else 'var', index)
                               if variables[index] == ('reset',) or variables[index][0] == 'copy' else None)
            log.append(f'copy of {gate}: no cell, net {copy_nets[gate][0]} carries its function')
            continue
        inverted_inputs = {}
        for index in circuit['complements']:
            spare = planner.take_spare(spares, 'INV', point, f'the complement of {variables[index][1]} '
                                                              f'in the copy of {gate}')
            inverted_inputs[index] = planner.new_net(f'm1_{safe(gate)}_in{index}_n')
            planner.drive_spare(spare, [variables[index][1]], inverted_inputs[index], f'copy of {gate}')
        top_inputs = [None if kind == 'tie' else signal(kind, index) for kind, index in circuit['inputs']]
        top = planner.take_spare(spares, circuit['kind'], point, f'the copy of {gate}')
        output = planner.new_net(f'm1_{safe(gate)}_copy')
        if circuit['inverted']:
            inner = planner.new_net(f'm1_{safe(gate)}_copy_n')
            planner.drive_spare(top, top_inputs, inner, f'copy of {gate}')
            last = planner.take_spare(spares, 'INV', point, f'the output of the copy of {gate}')
            planner.drive_spare(last, [inner], output, f'copy of {gate}')
            copy_nets[gate] = (output, inner)
        else:
            planner.drive_spare(top, top_inputs, output, f'copy of {gate}')
            copy_nets[gate] = (output, None)

    # Move the counter's readers of each shared cell to its copy
    counter_data = {(name, 'D') for name in counters}
    for gate in order:
        for net in design.output_nets(gate):
            for reader, pin in sorted(design.readers.get(net, [])):
                if reader.startswith('=') or reader in shared:
                    continue
                own = (reader, pin) in counter_data or (reader in changed and not any(
                    reaches_other(n) for n in design.output_nets(reader)))
                if own:
                    planner.move(reader, pin, copy_nets[gate][0], f'{counter_prefix} reads the copy of {gate}')

    # Move each clear pin of a cell that only the counter reads to the reset of the same polarity
    for gate, pin, net, polarity in frontier:
        if gate in shared:
            continue
        planner.move(gate, pin, reset_net[polarity], f'{counter_prefix} is cleared by the reset alone '
                     f'({"the clear" if polarity == "clear" else "the complement of the clear"} was on {net})')
    return reset_net


def circuit_kinds(circuit):
    if circuit['kind'] == 'wire':
        return {}
    kinds = {circuit['kind']: 1}
    inverters = len(circuit['complements']) + circuit['inverted']
    if inverters:
        kinds['INV'] = kinds.get('INV', 0) + inverters
    return kinds


def describe(circuit, variables):
    def name(choice):
        kind, index = choice
        if kind == 'tie':
            return '0'
        key = variables[index]
        label = 'reset' if key == ('reset',) else f'copy of {key[1]}' if key[0] == 'copy' else key[1]
        return label if kind == 'var' else '!' + label
    text = f'{circuit["kind"]}({", ".join(name(choice) for choice in circuit["inputs"])})'
    return f'INV({text})' if circuit['inverted'] else text


def safe(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')


def plan_revision(planner, ties_prefix, value):
    """Move each revision bit whose value differs to its other tie cell"""
    design = planner.design
    moved = 0
    for bit in range(8):
        high = f'{ties_prefix}.g_bit[{bit}].u_high'
        low = f'{ties_prefix}.g_bit[{bit}].u_low'
        for name in (high, low):
            if name not in design.instances:
                raise EditError(f'revision tie {name} is not in the netlist')
        high_net = design.pins(high).get('H')
        low_net = design.pins(low).get('L')
        high_read = bool(high_net and design.readers.get(high_net))
        low_read = bool(low_net and design.readers.get(low_net))
        if high_read == low_read:
            raise EditError(f'revision bit {bit}: {"both" if high_read else "neither"} of its tie cells is read')
        want = value >> bit & 1
        planner.revision_nets[high_net if high_read else low_net] = want
        if high_read == bool(want):
            continue
        source, source_pin, target, target_pin, net = (high, 'H', low, 'L', high_net) if high_read else \
            (low, 'L', high, 'H', low_net)
        # Swap the two nets, so that the tie left open drives the open net as its twin did
        reason = f'revision bit {bit} reads {want}'
        planner.add('disconnect', source, source_pin, net, reason)
        old = design.pins(target).get(target_pin)
        if old is not None:
            planner.add('disconnect', target, target_pin, old, reason)
        planner.add('connect', target, target_pin, net, reason)
        if old is not None:
            planner.add('connect', source, source_pin, old, reason)
        planner.tie_use[source] = 'open'
        planner.tie_use[target] = 'used'
        planner.log.append(f'revision bit {bit}: net {net} moves from {source} to {target}, '
                           f'{distance(planner.place(source), planner.place(target)):.2f} um apart')
        moved += 1
    planner.log.append(f'revision: 0x{value:02X}, {moved} bits move to their other tie cell')


def apply_edits(instances, edits):
    """The netlist after the edit list, for the check below and for tests"""
    result = {name: (master, dict(pins)) for name, (master, pins) in instances.items()}
    for action, instance, pin, net, _ in edits:
        pins = result[instance][1]
        if action == 'disconnect':
            if pins.get(pin) != net:
                raise EditError(f'{instance}/{pin} is not on {net}')
            del pins[pin]
        else:
            if pin in pins:
                raise EditError(f'{instance}/{pin} is still on {pins[pin]}')
            pins[pin] = net
    return result


def check_edits(before, after, edits, counters, busy_net, busy_idle, revision, log, width=4096, seed=1):
    """Simulate both netlists on random patterns: each revision bit must read its new value, each counter register
    take its old next state with init_busy idle, and every other register or output behind an edited cell its old
    one with the new revision"""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    edited = {instance for _, instance, _, _, _ in edits}
    sinks, stack, seen = set(), [], set()
    for name in edited:
        stack.extend(after.output_nets(name) if after.is_logic(name) else [])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if after.ports.get(net) == 'output':
            sinks.add(('port', net))
        for reader, pin in after.readers.get(net, []):
            if reader.startswith('='):
                stack.append(reader[1:])
            elif after.is_logic(reader):
                stack.extend(after.output_nets(reader))
            else:
                sinks.add((reader, pin))
    for name in counters:
        sinks.add((name, 'D'))
    patterns = {}
    fixed = {net: mask if want else 0 for net, want in revision.items()}
    old_memo = dict(fixed, **{busy_net: mask if busy_idle else 0})
    free_memo = dict(fixed)
    new_memo = {}
    wrong = [f'revision net {net}' for net, value in fixed.items()
             if after.simulate(net, patterns, mask, new_memo, generator) != value]
    for name, pin in sorted(sinks):
        if name == 'port':
            old_net = new_net = pin
        else:
            old_net = before.pins(name).get(pin) if name in before.instances else None
            new_net = after.pins(name).get(pin)
        if old_net is None or new_net is None:
            wrong.append(f'{name}/{pin} is unconnected')
            continue
        new = after.simulate(new_net, patterns, mask, new_memo, generator)
        old = before.simulate(old_net, patterns, mask, old_memo if name in counters else free_memo, generator)
        if old != new:
            wrong.append(f'{name}/{pin}')
    if wrong:
        raise EditError(f'after the edits {len(wrong)} register inputs or outputs differ from the intended function '
                        f'in {width} random patterns: {", ".join(wrong[:5])}')
    log.append(f'check: the {len(fixed)} revision bits read their new values; '
               f'{len(sinks)} register inputs and outputs behind the edited cells, simulated on '
               f'{width} random patterns, take the counter\'s next state with init_busy idle and every other function '
               'as before with the new revision')


def main():
    parser = argparse.ArgumentParser(description='Edit list of the metal-only revision m1')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--rtl', required=True, help='configuration registers, for the revision value')
    parser.add_argument('--define', default='CROCODILE_DMX_M1')
    parser.add_argument('--counter', default='u_config_regs.error_count')
    parser.add_argument('--clear-source', default='u_config_regs.init_busy')
    parser.add_argument('--ties', default='u_config_regs.u_revision_ties')
    parser.add_argument('--spares', default='spare_*')
    parser.add_argument('--spare-map')
    parser.add_argument('--spare-list', help="the placement's list of spares and revision ties")
    parser.add_argument('--spare-list-out', help='that list with the use of the moved revision ties swapped')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--log', required=True)
    args = parser.parse_args()

    log = []
    try:
        print('metal_edits: reading the Liberty, the netlist and the placement', flush=True)
        cells = read_liberty(args.liberty)
        instances, assigns, ports = read_netlist(args.netlist)
        places = read_placement(args.def_path, args.lef)
        design = Design(cells, instances, assigns, ports)
        missing = sorted({master for master, _ in instances.values() if design.info(master) is None})
        log.append(f'netlist: {len(instances)} instances, {len(places)} placed components; '
                   f'masters without a Liberty function (macros): {", ".join(missing) or "none"}')
        planner = Planner(design, places, log)
        spares = planner.free_spares(args.spares)
        if args.spare_map:
            check_spare_map(args.spare_map, design, places, log)
        log.append('free spares: ' + (', '.join(f'{len(names)} {kind}' for kind, names in sorted(spares.items()))
                                      or 'none'))

        print('metal_edits: tracing the counter cones', flush=True)
        counters, cone, clear, frontier, reset, busy_net, busy_idle = analyse_clear(design, args.counter,
                                                                                    args.clear_source, log)
        log.append(f'clear pins: {len(frontier)} pins of the cone read the clear term')
        for gate, pin, net, polarity in frontier:
            log.append(f'  {gate}/{pin} ({design.master(gate)}) reads {net} ({polarity})')
        plan_clear(planner, counters, cone, clear, frontier, reset, spares, args.counter)
        plan_revision(planner, args.ties, revision_value(args.rtl, args.define))

        check_edits(design, Design(cells, apply_edits(instances, planner.edits), assigns, ports), planner.edits,
                    counters, busy_net, busy_idle, planner.revision_nets, log)
        if args.spare_list and args.spare_list_out:
            swapped = write_spare_list(args.spare_list, args.spare_list_out, planner.tie_use)
            log.append(f'spare list: {args.spare_list_out}, {swapped} revision ties with their use swapped')
    except (EditError, OSError) as error:
        log.append(f'FAIL: {error}')
        Path(args.log).write_text('\n'.join(log) + '\n')
        print(f'metal_edits: FAIL: {error}', file=sys.stderr)
        return 1

    with open(args.edits, 'w', newline='') as handle:
        writer = csv.writer(handle, delimiter='\t', lineterminator='\n')
        writer.writerow(['action', 'instance', 'pin', 'net', 'reason'])
        writer.writerows(planner.edits)
    log.append(f'edits: {len(planner.edits)} ({sum(1 for e in planner.edits if e[0] == "connect")} connect, '
               f'{sum(1 for e in planner.edits if e[0] == "disconnect")} disconnect), '
               f'{len(planner.used)} spares, new nets {", ".join(sorted(planner.new_nets))}')
    Path(args.log).write_text('\n'.join(log) + '\n')
    print('\n'.join('metal_edits: ' + line for line in log[-1:]))
    return 0


def write_spare_list(source, target, tie_use):
    """The placement's spare list with the use of each moved revision tie swapped"""
    lines = []
    swapped = 0
    for line in Path(source).read_text().splitlines():
        match = re.match(r'^(\{[^}]*\}|\S+)(\s+\S+\s+\S+\s+\S+\s+)(revision_used|revision_open)$', line)
        if match:
            name = match.group(1).strip('{}').replace('\\', '')
            if name in tie_use:
                line = match.group(1) + match.group(2) + 'revision_' + tie_use[name]
                swapped += 1
        lines.append(line)
    if swapped != len(tie_use):
        raise EditError(f'{source} lists {swapped} of the {len(tie_use)} revision ties that move')
    Path(target).write_text('\n'.join(lines) + '\n')
    return swapped


def check_spare_map(path, design, places, log):
    """Every spare of the map is in the netlist and the DEF with the same master"""
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise EditError(f'{path}: empty spare map')
    key = next((field for field in rows[0] if field.lower() in ('instance', 'name', 'cell_name')), None)
    if key is None:
        raise EditError(f'{path}: no instance column in {list(rows[0])}')
    for row in rows:
        name = row[key].replace('\\', '')
        if name not in design.instances or name not in places:
            raise EditError(f'{path}: spare {name} is missing from the netlist or the DEF')
    log.append(f'spare map: {len(rows)} spares, all in the netlist and the DEF')


if __name__ == '__main__':
    sys.exit(main())
