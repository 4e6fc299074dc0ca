"""Proves with Yosys's SAT solver that a net of the new netlist and a net of the old one compute the same
function of register outputs, macro outputs and ports. The cone copy takes a net from the layout by
simulated function only once this proof holds."""
import hashlib
import os
import re
import subprocess
import tempfile

from netlist import is_sequential

IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


class Cones:
    """Fan-in cones of one netlist written as Verilog assignments, down to the same leaves as simulate()."""

    def __init__(self, netlist, functions, prefix, leaves):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaves = leaves
        self.wires = {}
        self.lines = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = 'l_' + hashlib.sha1(key.encode()).hexdigest()[:16]
        return self.leaves[key]

    def wire(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.wires:
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                self.wires[net] = "1'b0"
                stack.pop()
                continue
            if net in ("1'b1", "1'h1"):
                self.wires[net] = "1'b1"
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                self.wires[net] = self.leaf(('PORT:' if net in netlist.ports else 'FLOAT:') + net)
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if master.startswith('sg13g2_tie'):
                self.wires[net] = "1'b1" if 'hi' in master else "1'b0"
                stack.pop()
                continue
            if is_sequential(master) or function is None:
                self.wires[net] = self.leaf(f'SEQ:{name}:{pin}')
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p != pin and netlist.driver.get(n) != (name, p)}
            missing = [n for n in inputs.values() if n not in self.wires]
            if missing:
                stack.extend(missing)
                continue
            wire = f'{self.prefix}{len(self.lines)}'
            expression = IDENTIFIER.sub(lambda m: self.wires[inputs[m.group(0)]], function)
            self.lines.append(f'  wire {wire} = {expression};')
            self.wires[net] = wire
            stack.pop()
        return self.wires[start]


def prove(pairs, old, new, functions, timeout=120):
    """pairs: (new net, old net). Returns the set of pairs that the solver did not prove equal."""
    if not pairs:
        return set()
    leaves = {}
    old_cones = Cones(old, functions, 'o', leaves)
    new_cones = Cones(new, functions, 'n', leaves)
    outputs = []
    for index, (new_net, old_net) in enumerate(pairs):
        outputs.append(f'  assign d{index} = {old_cones.wire(old_net)} ^ {new_cones.wire(new_net)};')
    text = ['module eco_matches(']
    text.append(',\n'.join([f'  input {leaf}' for leaf in sorted(leaves.values())]
                           + [f'  output d{index}' for index in range(len(pairs))]))
    text.append(');')
    text += old_cones.lines + new_cones.lines + outputs
    text.append('endmodule')
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, 'eco_matches.v')
        with open(source, 'w') as handle:
            handle.write('\n'.join(text) + '\n')
        commands = [f'read_verilog {source}', 'hierarchy -top eco_matches']
        commands += [f'sat -timeout {timeout} -prove d{index} 0' for index in range(len(pairs))]
        result = subprocess.run(['yosys', '-p', '; '.join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f'eco: the proof of the functional matches did not run:\n{result.stdout[-2000:]}'
                         f'{result.stderr[-2000:]}')
    blocks = result.stdout.split('Executing SAT pass')[1:]
    if len(blocks) != len(pairs):
        raise SystemExit(f'eco: {len(blocks)} SAT results for {len(pairs)} functional matches')
    return {pair for pair, block in zip(pairs, blocks)
            if 'SAT proof finished - no model found: SUCCESS!' not in block}
