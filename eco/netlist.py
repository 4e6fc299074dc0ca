import hashlib
import re

OUTPUT_PINS = {'Q', 'Q_N', 'Y', 'X', 'GCLK', 'L_HI', 'L_LO', 'COUT', 'S'}


def read_directions(liberty_paths):
    directions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(path):
            m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if m:
                cell = m.group(1)
                directions.setdefault(cell, {})
                continue
            m = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if m:
                pin = m.group(1)
                continue
            m = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if m:
                pin = m.group(1)
                continue
            m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if m and cell and pin:
                directions[cell][pin] = m.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        top = text[text.index('module vdll_top'):]
        self.cells = {}
        self.ports = {}
        alias = {}
        body = top[top.index(');') + 2:]
        for m in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', body, re.M):
            width = m.group(2)
            name = m.group(3)
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{name}[{bit}]'] = m.group(1)
            else:
                self.ports[name] = m.group(1)
        for m in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
            alias[self._net(m.group(1))] = self._net(m.group(2))
        for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
            pins = {}
            for pm in re.finditer(r'\.(\w+)\((.*?)\)\s*(?:,|$)', m.group(3).strip(), re.S):
                value = pm.group(2).strip()
                if value.startswith('{'):
                    parts = [self._net(p) for p in value.strip('{}').split(',')]
                    for index, net in enumerate(reversed(parts)):
                        pins[f'{pm.group(1)}[{index}]'] = net
                elif value:
                    pins[pm.group(1)] = self._net(value)
            self.cells[self._name(m.group(2))] = (m.group(1), pins)
        self.alias = alias

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith('\\'):
            token = token[1:]
        return token

    @classmethod
    def _net(cls, token):
        token = token.strip()
        if token.startswith('\\'):
            parts = token[1:].split()
            name = parts[0]
            if len(parts) > 1:
                name += parts[1]
            return name
        return re.sub(r'\s+', '', token)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connectivity(self, directions):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                base = pin.split('[')[0]
                direction = directions.get(master, {}).get(base) or directions.get(master, {}).get(pin)
                if direction is None:
                    direction = 'output' if base in OUTPUT_PINS else 'input'
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


SEQUENTIAL = re.compile(r'^(sg13g2_(s?dfr\w*|dlh\w*|dll\w*|s?lgcp_\d)|RM_\w+)$')


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def is_clock_gate(master):
    return bool(re.match(r'^sg13g2_s?lgcp_\d$', master))


TRANSPARENT = {'sg13g2_buf': 'A', 'sg13g2_dlygate4sd1': 'A', 'sg13g2_dlygate4sd2': 'A', 'sg13g2_dlygate4sd3': 'A'}


def signatures(netlist):
    memo = {}
    inverted = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        if net in ('1\'b0', '1\'b1', "1'h0", "1'h1"):
            memo[net] = net
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            value = 'PORT:' + net if net in netlist.ports else 'FLOAT:' + net
            memo[net] = value
            return value
        name, pin = driver
        master, pins = netlist.cells[name]
        if (is_sequential(master) and not is_clock_gate(master)) or master.startswith('sg13g2_tie'):
            key = f'SEQ:{name}:{pin}' if is_sequential(master) else f'TIE:{master}:{pin}'
            memo[net] = key
            return key
        memo[net] = None
        family = re.sub(r'_\d+$', '', master)
        if family in TRANSPARENT:
            value = net_signature(pins[TRANSPARENT[family]])
            memo[net] = value
            return value
        if family == 'sg13g2_inv':
            inner = net_signature(pins['A'])
            value = inverted.get(inner) or hashlib.sha1(('inv|' + str(inner)).encode()).hexdigest()
            inverted[value] = inner
            memo[net] = value
            return value
        parts = [family, pin]
        for input_pin in sorted(pins):
            if input_pin == pin or netlist.driver.get(pins[input_pin]) == (name, input_pin):
                continue
            parts.append(input_pin + '=' + str(net_signature(pins[input_pin])))
        value = hashlib.sha1('|'.join(parts).encode()).hexdigest()
        memo[net] = value
        return value

    import sys
    sys.setrecursionlimit(100000)
    for net in list(netlist.driver) + list(netlist.loads):
        net_signature(net)
    return memo


def read_functions(liberty_path):
    """Output functions of the library's cells over their pin names, with the operators ~ & | ^ of both Python
    and Verilog."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty_path):
        m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if m:
            cell = m.group(1)
            continue
        m = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            continue
        m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if m and cell and pin:
            functions.setdefault(cell, {})[pin] = m.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
    return functions


SIMULATION_WORDS = 4096


def simulate(netlist, functions, seed):
    """Value of every net of a netlist over 8,192 input patterns, as one integer a net.

    Register and macro outputs, ports and undriven nets take the same pattern words in any netlist, keyed
    by their names: 4,096 uniform patterns, 2,048 with each input at 1 one time in eight and 2,048 with it
    at 0 one time in eight, so that decodes of many inputs are exercised both ways. Two nets with equal
    values are candidates for the same function; only a proof (sign-off's equivalence check) makes them
    equal."""
    import random
    width = 2 * SIMULATION_WORDS
    mask = (1 << width) - 1
    half = SIMULATION_WORDS // 2
    values = {}
    compiled = {}

    def word(key):
        generator = random.Random(f'{seed}|{key}')
        uniform = generator.getrandbits(SIMULATION_WORDS)
        sparse = generator.getrandbits(half) & generator.getrandbits(half) & generator.getrandbits(half)
        dense = generator.getrandbits(half) | generator.getrandbits(half) | generator.getrandbits(half)
        return uniform | (sparse << SIMULATION_WORDS) | (dense << (SIMULATION_WORDS + half))

    def leaf(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        return word(('PORT:' if net in netlist.ports else 'FLOAT:') + net)

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        on_stack = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = leaf(net)
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            function = functions.get(master, {}).get(pin)
            if master.startswith('sg13g2_tie'):
                values[net] = mask if 'hi' in master else 0
                stack.pop()
                continue
            if is_sequential(master) or function is None:
                values[net] = word(f'SEQ:{name}:{pin}')
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p != pin and netlist.driver.get(n) != (name, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                if net in on_stack:
                    raise SystemExit(f'eco: combinational loop through {net}')
                on_stack.add(net)
                stack.extend(missing)
                continue
            if function not in compiled:
                compiled[function] = compile(function, master, 'eval')
            values[net] = eval(compiled[function], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
    return values, mask
