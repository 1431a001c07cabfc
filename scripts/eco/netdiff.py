#!/usr/bin/env python3
"""Functional difference between a routed netlist and the synthesized netlist of the changed RTL."""

import argparse
import copy
import multiprocessing
import fnmatch
import json
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 2048
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
RATES = (0.002, 0.01, 0.03, 0.06, 0.1, 0.15, 0.2, 0.3)


# LIBERTY
def liberty_groups(text):
    """Cells of a Liberty file with their pins, functions and state elements."""
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    cells = {}
    bus_widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        width = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
        start = re.search(r'bit_from\s*:\s*(\d+)', match.group(2))
        end = re.search(r'bit_to\s*:\s*(\d+)', match.group(2))
        if width:
            bus_widths[match.group(1)] = (int(start.group(1)) if start else int(width.group(1)) - 1,
                                          int(end.group(1)) if end else 0)
    position = 0
    header = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    while True:
        match = header.search(text, position)
        if not match:
            break
        body, position = group_body(text, match.end())
        cells[match.group(1)] = parse_cell(body, bus_widths)
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        index += 1
    return text[start:index - 1], index


def parse_cell(body, bus_widths):
    cell = {'pins': {}, 'functions': {}, 'state': None, 'clock_gate': False, 'buses': {}}
    area = re.search(r'\barea\s*:\s*([\d.]+)', body)
    cell['area'] = float(area.group(1)) if area else 0.0
    if re.search(r'clock_gating_integrated_cell', body):
        cell['clock_gate'] = True
    for kind in ('ff', 'latch'):
        match = re.search(r'\b%s\s*\(([^)]*)\)\s*\{' % kind, body)
        if match:
            group, _ = group_body(body, match.end())
            names = [name.strip().strip('"') for name in match.group(1).split(',')]
            state = {'kind': kind, 'names': names}
            for key in ('next_state', 'clear', 'preset', 'clocked_on', 'data_in', 'enable'):
                found = re.search(r'\b%s\s*:\s*"([^"]*)"' % key, group)
                if found:
                    state[key] = found.group(1)
            cell['state'] = state
    index = 0
    pin_header = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{')
    while True:
        match = pin_header.search(body, index)
        if not match:
            break
        group, index = group_body(body, match.end())
        kind, name = match.group(1), match.group(2)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
        direction = direction.group(1) if direction else 'internal'
        if kind == 'bus':
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', group)
            cell['buses'][name] = bus_widths[bus_type.group(1)]
            cell['pins'][name] = direction
            continue
        cell['pins'][name] = direction
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
        if function and direction == 'output':
            cell['functions'][name] = function.group(1)
    return cell


def compile_function(expression):
    """A Liberty function as Python over a dict of pin words."""
    expression = expression.strip()
    if expression in ('0', '1'):
        return None, [], expression
    names = sorted(set(re.findall(r'[A-Za-z_][\w]*', expression)))
    code = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    code = re.sub(r'\b([A-Za-z_]\w*)\b', r'p["\1"]', code)
    return eval('lambda p: ' + code), names, None


# NETLIST
TOKEN = re.compile(r'\\(\S+)|([A-Za-z_][\w$]*)|(\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)')


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ('name', escaped)
        elif name is not None:
            yield ('name', name)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('number', number)
        else:
            yield ('sym', symbol)


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as file:
            stream = list(tokens(file.read()))
        index = 0
        while index < len(stream):
            kind, value = stream[index]
            if kind == 'name' and value in ('input', 'output', 'wire', 'inout'):
                index = self.declaration(stream, index + 1, value)
            elif kind == 'name' and value == 'assign':
                index = self.assign(stream, index + 1)
            elif kind == 'name' and value in ('module', 'endmodule'):
                if value == 'module':
                    while stream[index] != ('sym', ';'):
                        index += 1
                index += 1
            elif kind == 'name' and value in self.cells:
                index = self.instance(stream, index)
            elif kind == 'name':
                raise SystemExit('netdiff: unknown cell %s in %s' % (value, path))
            else:
                index += 1

    def declaration(self, stream, index, kind):
        bits = None
        if stream[index] == ('sym', '['):
            high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
            bits = (high, low)
            index += 5
        while True:
            name = stream[index][1]
            if bits:
                self.ranges[name] = bits
            expanded = self.expand_name(name)
            if kind == 'input':
                self.inputs.extend(expanded)
            elif kind == 'output':
                self.outputs.extend(expanded)
            index += 1
            if stream[index] == ('sym', ';'):
                return index + 1
            index += 1

    def expand_name(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression(self, stream, index):
        """Bits of a connection, most significant first."""
        kind, value = stream[index]
        if (kind, value) == ('sym', '{'):
            bits = []
            index += 1
            while stream[index] != ('sym', '}'):
                part, index = self.expression(stream, index)
                bits.extend(part)
                if stream[index] == ('sym', ','):
                    index += 1
            return bits, index + 1
        if kind == 'const':
            width, digits = value.split("'")
            base = digits[0].lower()
            number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[base])
            return ['1\'b%d' % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)], index + 1
        if kind == 'name':
            if stream[index + 1] == ('sym', '[') and stream[index + 3] == ('sym', ']'):
                return ['%s[%s]' % (value, stream[index + 2][1])], index + 4
            if stream[index + 1] == ('sym', '[') and stream[index + 3] == ('sym', ':'):
                high, low = int(stream[index + 2][1]), int(stream[index + 4][1])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)], index + 6
            return self.expand_name(value), index + 1
        raise SystemExit('netdiff: unexpected %s in a connection' % value)

    def assign(self, stream, index):
        left, index = self.expression(stream, index)
        index += 1
        right, index = self.expression(stream, index)
        for target, source in zip(left, right):
            self.assigns.append((target, source))
        return index + 1

    def instance(self, stream, index):
        master = stream[index][1]
        name = stream[index + 1][1]
        index += 3
        pins = {}
        cell = self.cells[master]
        while stream[index] != ('sym', ')'):
            if stream[index] == ('sym', ','):
                index += 1
                continue
            pin = stream[index + 1][1]
            index += 3
            if stream[index] == ('sym', ')'):
                index += 1
                continue
            bits, index = self.expression(stream, index)
            index += 1
            if pin in cell['buses']:
                high, low = cell['buses'][pin]
                step = -1 if high >= low else 1
                for bit, net in zip(range(high, low + step, step), bits):
                    pins['%s[%d]' % (pin, bit)] = net
            elif len(bits) > 1 or pin not in cell['pins']:
                indices = sorted((int(other[len(pin) + 1:-1]) for other in cell['pins']
                                  if other.startswith(pin + '[')), reverse=True)
                if len(indices) != len(bits):
                    raise SystemExit('netdiff: %s.%s has %d bits, its cell %d' % (name, pin, len(bits), len(indices)))
                for bit, net in zip(indices, bits):
                    pins['%s[%d]' % (pin, bit)] = net
            else:
                pins[pin] = bits[0]
        self.instances[name] = (master, pins)
        return index + 2

    def direction(self, master, pin):
        pins = self.cells[master]['pins']
        if pin in pins:
            return pins[pin]
        return pins.get(pin.split('[')[0], 'internal')


# SIMULATION
def source_words(key, seed):
    """Words of a source: half uniform, half near a constant shared by every source of the lane."""
    generator = np.random.default_rng([seed, zlib.crc32(key.encode())])
    words = generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=WORDS, dtype=np.uint64)
    lane_base = np.random.default_rng([seed, 7]).integers(0, 2 ** 63, size=WORDS // 2, dtype=np.uint64) * np.uint64(2)
    rates = np.array([RATES[word % len(RATES)] for word in range(WORDS // 2)])
    lanes = generator.random((WORDS // 2, 64)) < rates[:, None]
    flips = np.packbits(lanes, axis=1, bitorder='little').view(np.uint64).reshape(-1)
    words[WORDS // 2:] = lane_base ^ flips
    return words


def is_sequential(cell):
    return cell['state'] is not None or cell['clock_gate'] or not cell['functions'] and \
        any(direction == 'output' for direction in cell['pins'].values())


class Simulation:
    """Signatures of every net of a netlist, from shared random sources."""

    def __init__(self, netlist, seed, constants):
        self.netlist = netlist
        self.values = {}
        self.driver = {}
        self.level = {}
        self.constants = constants
        self.seed = seed
        self.source_key = {}
        self.run()

    def source(self, net, key):
        self.values[net] = source_words(key, self.seed)
        self.level[net] = 0
        self.source_key[net] = (key, False)

    def run(self):
        netlist = self.netlist
        zero = np.zeros(WORDS, dtype=np.uint64)
        self.values["1'b0"] = zero
        self.values["1'b1"] = zero + ALL_ONES
        self.level["1'b0"] = self.level["1'b1"] = 0
        for port in netlist.inputs:
            if port.split('[')[0] in self.constants:
                self.values[port] = zero + (ALL_ONES if self.constants[port.split('[')[0]] else np.uint64(0))
                self.level[port] = 0
                self.source_key[port] = ('const', bool(self.constants[port.split('[')[0]]))
            else:
                self.source(port, 'port:' + port)
        pending = []
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells[master]
            outputs = [pin for pin in pins if netlist.direction(master, pin) == 'output']
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
            if is_sequential(cell):
                for pin in outputs:
                    if cell['state'] and cell['functions'].get(pin, '').strip() in ('IQN', '!IQ'):
                        self.values[pins[pin]] = ~source_words('state:' + name, self.seed)
                        self.source_key[pins[pin]] = ('state:' + name, True)
                    elif cell['state']:
                        self.values[pins[pin]] = source_words('state:' + name, self.seed)
                        self.source_key[pins[pin]] = ('state:' + name, False)
                    else:
                        self.values[pins[pin]] = source_words('out:%s/%s' % (name, pin), self.seed)
                        self.source_key[pins[pin]] = ('out:%s/%s' % (name, pin), False)
                    self.level[pins[pin]] = 0
            elif outputs:
                pending.append(name)
        aliases = defaultdict(list)
        for target, source in netlist.assigns:
            aliases[source].append(target)
            self.driver[target] = ('assign', source)
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name in pending:
            master, pins = netlist.instances[name]
            inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) == 'input']
            count = 0
            for net in set(inputs):
                if net not in self.values:
                    waiting[net].append(name)
                    count += 1
            missing[name] = count
            if count == 0:
                ready.append(name)

        def settle(net):
            stack = [net]
            while stack:
                current = stack.pop()
                for target in aliases.get(current, []):
                    self.values[target] = self.values[current]
                    self.level[target] = self.level[current]
                    stack.append(target)
                    release(target)
                release(current)

        def release(net):
            for name in waiting.pop(net, []):
                missing[name] -= 1
                if missing[name] == 0:
                    ready.append(name)

        for net in list(self.values):
            settle(net)
        self.compiled = {}
        while ready:
            name = ready.pop()
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = {pin: self.values[net] for pin, net in pins.items() if netlist.direction(master, pin) == 'input'}
            depth = max([self.level[net] for pin, net in pins.items()
                         if netlist.direction(master, pin) == 'input'] + [0])
            weight = 10 if master.startswith('sg13g2_dlygate') else 1
            for pin, function in cell['functions'].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                self.values[net] = evaluate(function, inputs)
                self.level[net] = depth + weight
                settle(net)
        unknown = [name for name in pending if missing[name] > 0]
        if unknown:
            raise SystemExit('netdiff: %d cells never settled (a loop or an undriven net), first %s'
                             % (len(unknown), unknown[:5]))

    def signature(self, net):
        if net not in self.values:
            raise SystemExit('netdiff: net %s has no driver' % net)
        return self.values[net].tobytes()


FUNCTIONS = {}


def evaluate(function, inputs):
    if function not in FUNCTIONS:
        FUNCTIONS[function] = compile_function(function)
    code, names, constant = FUNCTIONS[function]
    if constant is not None:
        return np.zeros(WORDS, dtype=np.uint64) + (ALL_ONES if constant == '1' else np.uint64(0))
    return code(inputs)


def sink_words(netlist, simulation, name):
    """Each input pin of a register, latch, clock gate or macro, by pin."""
    master, pins = netlist.instances[name]
    return {pin: simulation.values[net] for pin, net in pins.items()
            if netlist.direction(master, pin) == 'input'}


# PROOFS
def smt_function(expression, pins):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    items = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == '!':
            return '(not %s)' % primary()
        if item == '(':
            inner = disjunction()
            take()
            result = inner
        elif item == '0':
            result = 'false'
        elif item == '1':
            result = 'true'
        else:
            result = pins[item]
        while peek() == "'":
            take()
            result = '(not %s)' % result
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = '(xor %s %s)' % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() in ('*', '&'):
            take()
            result = '(and %s %s)' % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = '(or %s %s)' % (result, conjunction())
        return result

    return disjunction()


class Prover:
    """Equivalence of single nets of both netlists, by an SMT solver in one incremental session."""

    def __init__(self, command, timeout_ms):
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
        self.defined = set()
        self.sources = {}
        self.queries = 0
        self.undecided = 0
        self.send('(set-option :timeout %d)' % timeout_ms)

    def send(self, text):
        self.process.stdin.write(text + '\n')

    def symbol(self, tag, net):
        return '|%s:%s|' % (tag, net.replace('|', '_').replace('\\', '_'))

    def define(self, tag, netlist, simulation, net):
        """Declares a net and its cone down to the sources, iteratively."""
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(tag, current)
            if name in self.defined:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.send('(define-fun %s () Bool %s)' % (name, 'true' if current.endswith('1') else 'false'))
                self.defined.add(name)
                stack.pop()
                continue
            key = simulation.source_key.get(current)
            if key is not None and key[0] == 'const':
                self.send('(define-fun %s () Bool %s)' % (name, 'true' if key[1] else 'false'))
                self.defined.add(name)
                stack.pop()
                continue
            if key is not None:
                source, inverted = key
                if source not in self.sources:
                    self.sources[source] = '|src:%s|' % source.replace('|', '_').replace('\\', '_')
                    self.send('(declare-const %s Bool)' % self.sources[source])
                term = self.sources[source]
                self.send('(define-fun %s () Bool %s)' % (name, '(not %s)' % term if inverted else term))
                self.defined.add(name)
                stack.pop()
                continue
            driver = simulation.driver.get(current)
            if driver is None:
                raise SystemExit('netdiff: net %s has no driver' % current)
            if driver[0] == 'assign':
                inputs = {'A': driver[1]}
                function = 'A'
            else:
                master, pins = netlist.instances[driver[0]]
                function = netlist.cells[master]['functions'][driver[1]]
                inputs = {pin: source for pin, source in pins.items() if netlist.direction(master, pin) == 'input'}
            waiting = [source for source in inputs.values() if self.symbol(tag, source) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            terms = {pin: self.symbol(tag, source) for pin, source in inputs.items()}
            self.send('(declare-const %s Bool)' % name)
            self.send('(assert (= %s %s))' % (name, smt_function(function, terms)))
            self.defined.add(name)
            stack.pop()

    def equal(self, left, right, inverted=False):
        """True when proved equal, False when a difference or no answer was found."""
        self.queries += 1
        relation = '=' if inverted else 'xor'
        self.send('(push 1)')
        self.send('(assert (%s %s %s))' % (relation, left, right))
        self.send('(check-sat)')
        self.send('(pop 1)')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ('sat', 'unsat', 'unknown'):
            raise SystemExit('netdiff: the solver answered %r' % answer)
        if answer == 'unknown':
            self.undecided += 1
        return answer == 'unsat'


# DIFFERENCE
def sink_pairs(new, start, inserted):
    """Every input pin of a register, latch, clock gate or macro, and every output port, in both netlists."""
    pairs = []
    unmatched = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not is_sequential(new.cells[master]):
            continue
        if name not in start.instances:
            unmatched.append(name)
            continue
        start_pins = start.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != 'input':
                continue
            if any(fnmatch.fnmatchcase('%s/%s' % (name, pin), pattern) for pattern in inserted):
                continue
            if pin not in start_pins:
                unmatched.append('%s/%s' % (name, pin))
                continue
            pairs.append((name, pin, net, start_pins[pin]))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            continue
        if port not in start.outputs:
            unmatched.append(port)
            continue
        pairs.append(('', port, port, port))
    if unmatched:
        raise SystemExit('netdiff: no counterpart in the start netlist for %s' % unmatched[:10])
    return pairs


def differing(pairs, new_simulation, start_simulation):
    return [pair for pair in pairs
            if new_simulation.signature(pair[2]) != start_simulation.signature(pair[3])]


WORKER = {}


def prove_chunk(chunk):
    """Indices of the pairs that the solver does not prove equal."""
    if 'prover' not in WORKER:
        WORKER['prover'] = Prover(WORKER['solver'], WORKER['timeout'])
    prover = WORKER['prover']
    new, new_simulation, start, start_simulation = WORKER['designs']
    result = []
    for index in chunk:
        name, pin, net, start_net = WORKER['pairs'][index]
        prover.define('new', new, new_simulation, net)
        prover.define('start', start, start_simulation, start_net)
        if not prover.equal(prover.symbol('new', net), prover.symbol('start', start_net)):
            result.append(index)
    return result, prover.queries, prover.undecided


def prove_pairs(pairs, designs, arguments):
    """Pairs of equal signature that the solver finds different or cannot decide, in parallel sessions."""
    WORKER.clear()
    WORKER.update({'pairs': pairs, 'designs': designs, 'solver': arguments.solver.split(),
                   'timeout': arguments.timeout_ms})
    chunks = [list(range(index, len(pairs), arguments.jobs * 4)) for index in range(arguments.jobs * 4)]
    context = multiprocessing.get_context('fork')
    with context.Pool(arguments.jobs) as pool:
        results = pool.map(prove_chunk, chunks)
    found = sorted(index for indices, queries, undecided in results for index in indices)
    return [pairs[index] for index in found], sum(result[1] for result in results), \
        sum(result[2] for result in results)


def clone(netlist):
    copied = copy.copy(netlist)
    copied.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    copied.assigns = list(netlist.assigns)
    return copied


def loads_of(netlist):
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if netlist.direction(master, pin) == 'input':
                loads[net].append((name, pin))
    return loads


def fanout(netlist, loads, net):
    """Nets reached from a net through combinational cells."""
    reached = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in loads.get(current, []):
            master, pins = netlist.instances[name]
            if is_sequential(netlist.cells[master]):
                continue
            for other, target in pins.items():
                if netlist.direction(master, other) == 'output' and target not in reached:
                    reached.add(target)
                    stack.append(target)
    return reached


def fanin(netlist, simulation, nets):
    """Nets of the combinational cones of the given nets."""
    reached = set()
    stack = list(nets)
    while stack:
        current = stack.pop()
        if current in reached:
            continue
        reached.add(current)
        driver = simulation.driver.get(current)
        if driver is None or current in simulation.source_key:
            continue
        if driver[0] == 'assign':
            stack.append(driver[1])
            continue
        master, pins = netlist.instances[driver[0]]
        for pin, source in pins.items():
            if netlist.direction(master, pin) == 'input':
                stack.append(source)
    return reached


class Builder:
    """Copies cells of the new netlist into the working netlist, joined at start nets proved equal."""

    def __init__(self, work, work_simulation, new, new_simulation, prover, tag, arguments, state):
        self.work = work
        self.simulation = work_simulation
        self.new = new
        self.new_simulation = new_simulation
        self.prover = prover
        self.tag = tag
        self.arguments = arguments
        self.state = state
        self.built = {}
        self.joins = {}
        self.added = []
        self.forbidden = set()
        self.load_count = defaultdict(int)
        for net, pins in loads_of(work).items():
            self.load_count[net] = len(pins)
        self.by_signature = defaultdict(list)
        for net, words in work_simulation.values.items():
            if not net.startswith("1'b"):
                self.by_signature[words.tobytes()].append((work_simulation.level[net], net))
        for candidates in self.by_signature.values():
            candidates.sort()

    def new_name(self, kind):
        self.state['counter'] += 1
        return 'eco_%s_%d' % (kind, self.state['counter'])

    def add(self, master, pins, origin):
        name = self.new_name('cell')
        self.work.instances[name] = (master, pins)
        self.added.append(name)
        for pin, net in pins.items():
            if self.work.direction(master, pin) == 'input':
                self.load_count[net] += 1
        return name

    def build(self, net):
        if net in self.built:
            return self.built[net]
        if net.startswith("1'b"):
            return net
        words = self.new_simulation.values[net]
        for inverted, signature in ((False, words.tobytes()), (True, (~words).tobytes())):
            for level, candidate in self.by_signature.get(signature, [])[:8]:
                if candidate in self.forbidden or self.load_count[candidate] >= self.arguments.max_fanout:
                    continue
                self.prover.define('new', self.new, self.new_simulation, net)
                self.prover.define(self.tag, self.work, self.simulation, candidate)
                if not self.prover.equal(self.prover.symbol('new', net), self.prover.symbol(self.tag, candidate),
                                         inverted):
                    self.state['refused'] += 1
                    continue
                if not inverted:
                    self.joins[net] = candidate
                    self.built[net] = candidate
                    return candidate
                output = self.new_name('net')
                self.add(self.arguments.inverter, {'A': candidate, 'Y': output}, net)
                self.joins[net] = '!' + candidate
                self.built[net] = output
                return output
        driver = self.new_simulation.driver.get(net)
        if driver is None:
            raise SystemExit('netdiff: %s is new and has no driver' % net)
        if driver[0] == 'assign':
            self.built[net] = self.build(driver[1])
            return self.built[net]
        instance, output_pin = driver
        master, pins = self.new.instances[instance]
        if is_sequential(self.new.cells[master]):
            raise SystemExit('netdiff: %s comes from register %s, which the start netlist lacks' % (net, instance))
        connections = {}
        for pin, source in pins.items():
            if self.new.direction(master, pin) == 'input':
                connections[pin] = self.build(source)
        output = self.new_name('net')
        connections[output_pin] = output
        self.add(master, connections, net)
        self.built[net] = output
        return output


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--start', required=True, help='netlist of the routed start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in the start netlist')
    parser.add_argument('--inserted', nargs='*', default=[], help='outputs and INSTANCE/PIN inputs that the layout rewired (scan)')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='z3 -in', help='SMT-LIB solver reading commands on its input')
    parser.add_argument('--timeout-ms', type=int, default=20000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--trials', type=int, default=40)
    parser.add_argument('--max-fanout', type=int, default=8, help='loads a joined start net may reach')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        with open(path) as file:
            cells.update(liberty_groups(file.read()))
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = int(value)

    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new, cells)
    start_simulation = Simulation(start, arguments.seed, held)
    new_simulation = Simulation(new, arguments.seed, held)
    pairs = sink_pairs(new, start, arguments.inserted)
    prover = Prover(arguments.solver.split(), arguments.timeout_ms)
    state = {'counter': 0, 'refused': 0}
    log = []

    # SINKS THAT CHANGED
    work = clone(start)
    work_simulation = start_simulation
    different = differing(pairs, new_simulation, work_simulation)
    equal_value = [pair for pair in pairs if pair not in different]
    proved, queries, undecided = prove_pairs(equal_value, (new, new_simulation, work, work_simulation), arguments)
    changed = different + proved
    log.append('sinks of different value %d; of equal value %d, of which the solver proved %d equal and found %d '
               'different (%d queries, %d undecided)' % (len(different), len(equal_value),
                                                          len(equal_value) - len(proved), len(proved), queries,
                                                          undecided))

    # RECTIFICATION POINTS
    # A changed function is put in where it starts: a low new net of the changed cones takes the place of a start
    # net that is nearly equal to it (equal on every pattern but refused by the solver, or nearest in value), as long
    # as that leaves fewer sinks changed and changes no other.
    round_number = 0
    while changed:
        round_number += 1
        tag = 'work%d' % round_number
        probe_state = dict(state)
        probe = Builder(clone(work), work_simulation, new, new_simulation, prover, tag, arguments, probe_state)

        for name, pin, net, start_net in changed:
            probe.build(net)
        created = sorted((new_simulation.level[net], net) for net in probe.built if net not in probe.joins)
        loads = loads_of(work)
        region = [net for net in fanin(work, work_simulation, [pair[3] for pair in changed])
                  if net in work_simulation.driver and net not in work_simulation.source_key
                  and work_simulation.driver[net][0] != 'assign' and net not in work.outputs]
        matrix = np.stack([work_simulation.values[net][:256] for net in region])
        by_signature = probe.by_signature
        accepted = False
        trials = 0
        for level, net in created:
            if trials >= arguments.trials:
                break
            points = [candidate for level_, candidate in by_signature.get(new_simulation.values[net].tobytes(), [])
                      [:3]]
            target = new_simulation.values[net][:256]
            distance = np.unpackbits((matrix ^ target).view(np.uint8), axis=1).sum(axis=1)
            distance[distance == 0] = 1 << 30
            best = int(np.argmin(distance))
            if distance[best] <= 0.1 * 256 * 64:
                points.append(region[best])
            for point in points:
                if point in work.outputs or point not in work_simulation.driver or point in work_simulation.source_key:
                    continue
                trials += 1
                trial = clone(work)
                trial_state = dict(state)
                builder = Builder(trial, work_simulation, new, new_simulation, prover, tag, arguments, trial_state)
                reach = fanout(work, loads, point)
                builder.forbidden = reach
                replacement = builder.build(net)
                if replacement == point:
                    continue
                for name, pin in loads.get(point, []):
                    trial.instances[name][1][pin] = replacement
                trial_simulation = Simulation(trial, arguments.seed, held)
                affected = [pair for pair in pairs if pair[3] in reach or pair in changed]
                after_different = differing(affected, new_simulation, trial_simulation)
                after_equal = [pair for pair in affected if pair not in after_different]
                after_proved, queries, undecided = prove_pairs(after_equal, (new, new_simulation, trial,
                                                                             trial_simulation), arguments)
                after = after_different + after_proved
                if len(after) < len(changed) and {pair[:2] for pair in after} <= {pair[:2] for pair in changed}:
                    log.append('round %d: new net %s in place of start net %s, %d cells, changed sinks %d -> %d'
                               % (round_number, net, point, len(builder.added), len(changed), len(after)))
                    print('netdiff: ' + log[-1], flush=True)
                    work, work_simulation, changed = trial, trial_simulation, after
                    state.update(trial_state)
                    accepted = True
                    break
            if accepted:
                break
        if not accepted:
            break

    # SINKS STILL DIFFERENT
    # Their cones are copied down to nets proved equal.
    remaining = changed
    builder = Builder(work, work_simulation, new, new_simulation, prover, 'final', arguments, state)
    rebuilt = []
    for name, pin, net, start_net in remaining:
        if not name:
            raise SystemExit('netdiff: output %s differs; a port is never rewired' % pin)
        target = builder.build(net)
        work.instances[name][1][pin] = target
        rebuilt.append('%s/%s' % (name, pin))
    log.append('sinks rebuilt from their cones: %d' % len(rebuilt))

    # CELLS LEFT WITHOUT A LOAD
    loads = defaultdict(int)
    for name, (master, pins) in work.instances.items():
        if master.startswith('sg13g2_antenna'):
            continue
        for pin, net in pins.items():
            if work.direction(master, pin) == 'input':
                loads[net] += 1
    for port in work.outputs:
        loads[port] += 1
    for target, source in work.assigns:
        loads[source] += 1
    driven_by = defaultdict(list)
    for name, (master, pins) in work.instances.items():
        for pin, net in pins.items():
            if work.direction(master, pin) == 'output':
                driven_by[name].append(net)
    candidates = [name for name, (master, pins) in work.instances.items()
                  if not is_sequential(cells[master]) and cells[master]['functions']]
    gone = []
    dead = set()
    while True:
        found = [name for name in candidates if name not in dead and driven_by[name]
                 and all(loads[net] <= 0 for net in driven_by[name])]
        if not found:
            break
        for name in found:
            dead.add(name)
            gone.append(name)
            master, pins = work.instances[name]
            for pin, net in pins.items():
                if work.direction(master, pin) == 'input':
                    loads[net] -= 1
    dead_nets = {net for name in gone for net in driven_by[name]}
    for name, (master, pins) in work.instances.items():
        if master.startswith('sg13g2_antenna') and any(net in dead_nets for net in pins.values()):
            gone.append(name)

    # EDITS AGAINST THE START NETLIST
    added = []
    reconnect = []
    for name, (master, pins) in work.instances.items():
        if name in start.instances:
            if name in dead:
                continue
            for pin, net in pins.items():
                if start.instances[name][1].get(pin) != net:
                    reconnect.append({'instance': name, 'pin': pin, 'net': net, 'was': start.instances[name][1][pin]})
        elif name not in dead:
            added.append({'name': name, 'master': master, 'pins': pins})
    removed = sorted(name for name in gone if name in start.instances)
    edits = {'added': added, 'reconnect': reconnect, 'removed': removed}
    with open(arguments.edits, 'w') as file:
        json.dump(edits, file, indent=1, sort_keys=True)

    area = sum(cells[cell['master']]['area'] for cell in added)
    removed_area = sum(cells[start.instances[name][0]]['area'] for name in removed)
    with open(arguments.report, 'w') as file:
        file.write('start netlist %s: %d cells\n' % (arguments.start, len(start.instances)))
        file.write('new netlist %s: %d cells\n' % (arguments.new, len(new.instances)))
        file.write('patterns %d, sink pins and outputs compared %d\n' % (WORDS * 64, len(pairs)))
        for line in log:
            file.write(line + '\n')
        file.write('cells added %d (%.1f um2), cells removed %d (%.1f um2), pins reconnected %d\n'
                   % (len(added), area, len(removed), removed_area, len(reconnect)))
        file.write('joins refused by the solver %d, solver queries of the joins %d\n' % (state['refused'],
                                                                                           prover.queries))
        file.write('\nreconnected pins\n')
        for edit in sorted(reconnect, key=lambda item: (item['instance'], item['pin'])):
            file.write('  %s/%s: %s -> %s\n' % (edit['instance'], edit['pin'], edit['was'], edit['net']))
        file.write('\nadded cells\n')
        for cell in sorted(added, key=lambda item: item['name']):
            file.write('  %s %s %s\n' % (cell['name'], cell['master'],
                                         ' '.join('%s=%s' % item for item in sorted(cell['pins'].items()))))
        file.write('\nremoved cells\n')
        for name in removed:
            file.write('  %s %s\n' % (name, start.instances[name][0]))
    print('netdiff: %d cells added, %d removed, %d pins reconnected' % (len(added), len(removed), len(reconnect)))
    for line in log:
        print('netdiff: ' + line)


if __name__ == '__main__':
    main()
