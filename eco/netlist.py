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
