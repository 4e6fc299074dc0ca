"""Functional ECO: copies the fan-in cones of new and changed registers from a resynthesized netlist into a
routed database, and writes the edits as OpenROAD Tcl."""
import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (Netlist, TRANSPARENT, is_clock_gate, is_sequential, read_directions, read_functions, signatures,
                     simulate)
from prove_matches import prove

SCAN_MASTER = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}
LEAF_LIMIT = 8
TREE_LIMIT = 8


def odb_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def plain(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, path):
        self.insts = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'dbu':
                self.dbu = int(fields[1])
            elif fields[0] == 'inst':
                name = plain(fields[1])
                self.insts[name] = {'master': fields[2], 'type': fields[3], 'x': int(fields[4]),
                                    'y': int(fields[5]), 'w': int(fields[6]), 'h': int(fields[7]),
                                    'status': fields[9]}
                self.pins[name] = {}
            elif fields[0] == 'pin':
                self.pins[plain(fields[1])][fields[2]] = (fields[3], plain(fields[4]))
            elif fields[0] == 'net':
                self.nets[plain(fields[1])] = {'type': fields[2], 'ports': [p for p in fields[3].split(',') if p]}
            elif fields[0] == 'row':
                self.rows.append((int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6])))
        self.driver = {}
        self.loads = {}
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def centre(self, inst):
        record = self.insts[inst]
        return (record['x'] + record['w'] / 2, record['y'] + record['h'] / 2)


class Retry(Exception):
    pass


class Eco:
    def __init__(self, args, forbidden=frozenset()):
        self.args = args
        pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
        libraries = [f'{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib']
        libraries += sorted(glob.glob(f'{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*typ*.lib'))
        directions = read_directions(libraries)
        self.old = Netlist(args.old)
        self.new = Netlist(args.new)
        self.old.connectivity(directions)
        self.new.connectivity(directions)
        self.old_signature = signatures(self.old)
        self.new_signature = signatures(self.new)
        self.layout = Layout(args.dump)
        self.by_signature = {}
        for net, value in self.old_signature.items():
            if value is not None and not value.startswith(('PORT:', 'FLOAT:')):
                self.by_signature.setdefault(value, net)
        # Functional matching: a net of the new netlist whose simulated values equal those of a net of the
        # old one is taken from the layout, even where synthesis built it from other gates. Constant values
        # are not matched, since a rare decode simulates as a constant. Each match is then proved by SAT
        # (eco/prove_matches.py); a pair that is not proved is left out and the copy made again.
        self.functions = read_functions(libraries[0])
        self.old_value, mask = simulate(self.old, self.functions, 'eco')
        self.new_value, _ = simulate(self.new, self.functions, 'eco')
        self.by_value = {}
        for net, value in sorted(self.old_value.items()):
            if value not in (0, mask):
                self.by_value.setdefault(value, []).append(net)
        self.forbidden = set(forbidden)
        self.matches = []
        self.prefix = args.prefix
        self.count = 0
        self.commands = []
        self.new_cells = {}
        self.new_nets = set()
        self.resolved = {}
        self.touched = set()
        self.links = []

    # names
    def fresh(self, kind):
        self.count += 1
        return f'{self.prefix}_{kind}_{self.count}'

    # nets of the layout for nets of the old netlist
    def through_buffers(self, netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return net, None
            master = netlist.cells[driver[0]][0]
            family = re.sub(r'_\d+$', '', master)
            if family in TRANSPARENT:
                net = netlist.cells[driver[0]][1][TRANSPARENT[family]]
                continue
            return net, driver

    # whether a clock net of the layout lies behind a clock gate, read from the layout's own drivers
    def layout_gated(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.layout.driver.get(net)
            if driver is None:
                return False
            inst = driver[0]
            master = self.layout.insts[inst]['master']
            if is_clock_gate(master):
                return True
            family = re.sub(r'_\d+$', '', master)
            if family not in TRANSPARENT or TRANSPARENT[family] not in self.layout.pins[inst]:
                return False
            net = self.layout.pins[inst][TRANSPARENT[family]][1]
        return False

    def port_net(self, port):
        for net, record in self.layout.nets.items():
            if port in record['ports']:
                loads = self.layout.loads.get(net, [])
                if len(loads) == 1 and re.match(r'sg13g2_buf_\d+$', self.layout.insts[loads[0][0]]['master']):
                    buffer = loads[0][0]
                    for pin, (direction, output) in self.layout.pins[buffer].items():
                        if direction == 'OUTPUT':
                            return output
                return net
        return None

    def layout_net_for_old(self, net):
        net, driver = self.through_buffers(self.old, net)
        if driver is None:
            return self.port_net(net) if net in self.old.ports else None
        cell, pin = driver
        if cell not in self.layout.pins or pin not in self.layout.pins[cell]:
            return None
        return self.layout.pins[cell][pin][1]

    # a layout net that carries the new netlist's net
    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        value = self._resolve(net)
        self.resolved[net] = value
        return value

    def _resolve(self, net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return self.tie(net.endswith('1'))
        signature = self.new_signature.get(net)
        if signature is not None and signature.startswith('TIE:'):
            return self.tie('tiehi' in signature)
        old_net = self.by_signature.get(signature) if signature else None
        if old_net is not None:
            found = self.layout_net_for_old(old_net)
            if found is not None:
                self.touched.add(found)
                return found
        for old_net in self.by_value.get(self.new_value.get(net), []):
            if (net, old_net) in self.forbidden:
                continue
            found = self.layout_net_for_old(old_net)
            if found is not None:
                self.touched.add(found)
                self.matches.append((net, old_net))
                return found
        net, driver = self.through_buffers(self.new, net)
        if driver is None:
            if net in self.new.ports:
                found = self.port_net(net)
                if found is None:
                    raise SystemExit(f'eco: port {net} has no net in the layout')
                self.touched.add(found)
                return found
            raise SystemExit(f'eco: net {net} of the new netlist has no driver')
        cell, pin = driver
        master, pins = self.new.cells[cell]
        if is_sequential(master):
            if cell in self.layout.pins and pin in self.layout.pins[cell]:
                found = self.layout.pins[cell][pin][1]
                self.touched.add(found)
                return found
            if cell in self.registers:
                return self.register_output(cell, pin)
            raise SystemExit(f'eco: register {cell} of the new netlist is neither in the layout nor rebuilt')
        output = self.fresh('net')
        self.new_nets.add(output)
        name = self.fresh('cell')
        self.new_cells[name] = {'master': master, 'pins': {pin: output}, 'source': cell}
        self.resolved[net] = output
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                continue
            self.new_cells[name]['pins'][input_pin] = self.resolve(input_net)
        return output

    def tie(self, high):
        output = self.fresh('net')
        self.new_nets.add(output)
        name = self.fresh('cell')
        master = 'sg13g2_tiehi' if high else 'sg13g2_tielo'
        self.new_cells[name] = {'master': master, 'pins': {'L_HI' if high else 'L_LO': output}, 'source': 'tie'}
        return output

    def register_output(self, cell, pin):
        record = self.registers[cell]
        if 'q' not in record:
            record['q'] = self.fresh('net')
            self.new_nets.add(record['q'])
        return record['q']

    # clock source of a register in either netlist
    def clock_source(self, netlist, cell):
        master, pins = netlist.cells[cell]
        net = pins.get('CLK')
        enables = []
        while True:
            net, driver = self.through_buffers(netlist, net)
            if driver is None:
                return net, enables
            gate = driver[0]
            gate_master, gate_pins = netlist.cells[gate]
            if not is_clock_gate(gate_master):
                return f'CELL:{gate}', enables
            if gate in self.old.cells and gate in self.layout.insts:
                return f'GATE:{gate}', enables
            enables.append(gate_pins['GATE'])
            net = gate_pins['CLK']

    def run(self):
        patterns = [line.split('#')[0].strip() for line in open(self.args.registers)]
        patterns = [p for p in patterns if p]
        self.registers = {}
        for cell, (master, pins) in self.new.cells.items():
            if not is_sequential(master) or is_clock_gate(master) or master.startswith('RM_'):
                continue
            new = cell not in self.layout.insts
            listed = any(fnmatch.fnmatchcase(cell, p) for p in patterns)
            if new or listed:
                if not new and cell not in self.old.cells:
                    raise SystemExit(f'eco: {cell} is in the layout but not in the old netlist')
                self.registers[cell] = {'new': new, 'master': master}
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(cell, pattern) for cell in self.registers):
                raise SystemExit(f'eco: {pattern} matches no register of the new netlist')

        # data and reset cones
        for cell in sorted(self.registers):
            record = self.registers[cell]
            master, pins = self.new.cells[cell]
            source, enables = self.clock_source(self.new, cell)
            record['clock'] = source
            data = self.resolve(pins['D'])
            if enables and record['new']:
                for enable in enables:
                    held = self.fresh('net')
                    self.new_nets.add(held)
                    name = self.fresh('cell')
                    self.new_cells[name] = {'master': 'sg13g2_mux2_1', 'source': f'enable of {cell}',
                                            'pins': {'A0': self.register_output(cell, 'Q'), 'A1': data,
                                                     'S': self.resolve(enable), 'X': held}}
                    data = held
            elif enables:
                old_source, old_enables = self.clock_source(self.old, cell)
                if old_source != source:
                    raise SystemExit(f'eco: {cell} changes clock from {old_source} to {source}')
            record['d'] = data
            if record['new']:
                record['reset'] = pins.get('RESET_B')
        # a clock gate of the start that gates only rebuilt registers takes the new enable
        # A gate that also clocks unchanged registers keeps its enable, which the equivalence check confirms.
        self.gates = {}
        members = {}
        for cell, (master, pins) in self.new.cells.items():
            if not is_sequential(master) or is_clock_gate(master) or master.startswith('RM_'):
                continue
            net, driver = self.through_buffers(self.new, pins['CLK'])
            if driver is not None and is_clock_gate(self.new.cells[driver[0]][0]):
                members.setdefault(driver[0], set()).add(cell)
        for gate, cells in sorted(members.items()):
            rebuilt = {cell for cell in cells if cell in self.registers and not self.registers[cell]['new']}
            if not rebuilt or gate not in self.layout.insts:
                continue
            if rebuilt != cells:
                continue
            self.gates[gate] = self.resolve(self.new.cells[gate][1]['GATE'])
        failed = prove(self.matches, self.old, self.new, self.functions)
        if failed:
            self.forbidden |= failed
            raise Retry()
        self.place()
        self.split_fanout()
        self.attach()
        self.sweep()
        self.write()

    # places: each new cell at the mean of its neighbours, fixed cells by their places
    def place(self):
        positions = {}
        fixed = {}

        def neighbours_of(net):
            found = []
            if net in self.layout.driver:
                found.append(self.layout.driver[net][0])
            for inst, _ in self.layout.loads.get(net, []):
                found.append(inst)
            return found

        graph = {}
        net_members = {}
        for name, cell in self.new_cells.items():
            for pin, net in cell['pins'].items():
                net_members.setdefault(net, []).append(name)
        for gate, net in self.gates.items():
            fixed['gate:' + gate] = self.layout.centre(gate)
            net_members.setdefault(net, []).append('gate:' + gate)
        for cell, record in self.registers.items():
            key = 'register:' + cell
            nets = [record['d']]
            if 'q' in record:
                nets.append(record['q'])
            if not record['new']:
                fixed[key] = self.layout.centre(cell)
            for net in nets:
                net_members.setdefault(net, []).append(key)
            if not record['new']:
                continue
            for load_net in self._new_loads(cell):
                net_members.setdefault(load_net, []).append(key)
        for net, members in net_members.items():
            anchors = []
            if net not in self.new_nets:
                layout_members = neighbours_of(net)
                if len(layout_members) <= 12:
                    anchors = [self.layout.centre(inst) for inst in layout_members]
            for member in members:
                graph.setdefault(member, {'anchors': [], 'links': set()})
                graph[member]['anchors'].extend(anchors)
                graph[member]['links'].update(m for m in members if m != member)
        movable = [m for m in graph if m not in fixed]
        for member in movable:
            anchors = graph[member]['anchors']
            positions[member] = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) \
                if anchors else None
        for member, position in fixed.items():
            positions[member] = position
        for _ in range(200):
            for member in movable:
                points = list(graph[member]['anchors'])
                points += [positions[m] for m in graph[member]['links'] if positions.get(m) is not None]
                if points:
                    positions[member] = (sum(p[0] for p in points) / len(points),
                                         sum(p[1] for p in points) / len(points))
        for member in movable:
            if positions[member] is None:
                raise SystemExit(f'eco: {member} has no neighbour to place it by')
        self.positions = positions

    def _new_loads(self, register):
        found = []
        for name, cell in self.new_cells.items():
            if self.registers[register].get('q') in cell['pins'].values():
                found.append(self.registers[register]['q'])
        for other, record in self.registers.items():
            if record.get('d') == self.registers[register].get('q'):
                found.append(record['d'])
        return found

    # a net of the layout that would pass the fanout limit with its new loads feeds them through a buffer,
    # which also takes over the nearest old loads where the net is already full
    def split_fanout(self):
        layout = self.layout
        added = {}
        for name, cell in self.new_cells.items():
            for pin, net in cell['pins'].items():
                if self._is_input(cell['master'], pin) and net not in self.new_nets:
                    added.setdefault(net, []).append(('cell', name, pin))
        for cell, record in self.registers.items():
            if record['d'] not in self.new_nets:
                added.setdefault(record['d'], []).append(('register', cell, 'D'))
        for gate, net in self.gates.items():
            if net not in self.new_nets:
                added.setdefault(net, []).append(('gate', gate, 'GATE'))
        self.moves = []
        for net, loads in sorted(added.items()):
            existing = layout.loads.get(net, [])
            if layout.nets.get(net, {}).get('type') != 'SIGNAL' or len(existing) + len(loads) <= TREE_LIMIT:
                continue
            groups = [loads[index:index + 6] for index in range(0, len(loads), 6)]
            overflow = len(existing) + len(groups) - TREE_LIMIT
            ranked_existing = list(existing)
            buffers = []
            for group in groups:
                points = [self.positions[key if kind == 'cell' else kind + ':' + key] for kind, key, _ in group]
                point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                output = self.fresh('net')
                self.new_nets.add(output)
                name = self.fresh('cell')
                self.new_cells[name] = {'master': 'sg13g2_buf_2', 'pins': {'A': net, 'X': output}, 'source': 'fanout'}
                self.positions[name] = point
                for kind, key, pin in group:
                    if kind == 'cell':
                        self.new_cells[key]['pins'][pin] = output
                    elif kind == 'gate':
                        self.gates[key] = output
                    else:
                        self.registers[key]['d'] = output
                buffers.append([output, point, len(group)])
            while overflow > 0:
                if not ranked_existing:
                    raise SystemExit(f'eco: {net} cannot be split under the fanout limit')
                buffer = min((b for b in buffers if b[2] < TREE_LIMIT), key=lambda b: b[2], default=None)
                if buffer is None:
                    raise SystemExit(f'eco: {net} cannot be split under the fanout limit')
                output, point = buffer[0], buffer[1]
                ranked_existing.sort(key=lambda load: abs(layout.centre(load[0])[0] - point[0])
                                     + abs(layout.centre(load[0])[1] - point[1]))
                inst, pin = ranked_existing.pop(0)
                self.moves.append((inst, pin, output))
                self.touched.add(net)
                buffer[2] += 1
                overflow -= 1

    def _is_input(self, master, pin):
        return pin not in ('Y', 'X', 'Q', 'L_HI', 'L_LO', 'GCLK')

    def position(self, key):
        return self.positions[key]

    # clock, reset, scan enable and chain for each new register
    def attach(self):
        layout = self.layout
        sources = {}
        for cell in self.old.cells:
            master = self.old.cells[cell][0]
            if not is_sequential(master) or is_clock_gate(master) or master.startswith('RM_'):
                continue
            if cell not in layout.pins:
                continue
            source, _ = self.clock_source(self.old, cell)
            sources.setdefault(source, set())
            for pin, key in (('CLK', 'clock'), ('RESET_B', 'reset'), ('SCE', 'enable')):
                if pin in layout.pins[cell]:
                    sources.setdefault((key, source if key == 'clock' else 'any'), set()).add(layout.pins[cell][pin][1])
        self.reset_nets = {}
        for cell in self.old.cells:
            master, pins = self.old.cells[cell]
            if not is_sequential(master) or is_clock_gate(master) or cell not in layout.pins:
                continue
            if 'RESET_B' in pins and 'RESET_B' in layout.pins[cell]:
                self.reset_nets.setdefault(self.old_signature.get(pins['RESET_B']), set()).add(
                    layout.pins[cell]['RESET_B'][1])
        added = {}
        self.spare_point = {}

        def sinks(net):
            return len(layout.loads.get(net, [])) + added.get(net, 0)

        def nearest(nets, point, limit):
            best = None
            for net in nets:
                if sinks(net) >= limit:
                    continue
                if net in layout.driver:
                    x, y = layout.centre(layout.driver[net][0])
                elif net in self.spare_point:
                    x, y = self.spare_point[net]
                else:
                    continue
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is None:
                raise SystemExit('eco: no net with room near %s' % (point,))
            added[best[1]] = added.get(best[1], 0) + 1
            return best[1]

        # a full tree net lends its load nearest to the new register to a new buffer, which then feeds both
        def tree_net(nets, point):
            try:
                return nearest(nets, point, TREE_LIMIT)
            except SystemExit:
                pass
            full = min((net for net in nets if net in layout.driver),
                       key=lambda net: abs(layout.centre(layout.driver[net][0])[0] - point[0])
                       + abs(layout.centre(layout.driver[net][0])[1] - point[1]))
            output = self.fresh('net')
            self.new_nets.add(output)
            name = self.fresh('cell')
            self.new_cells[name] = {'master': 'sg13g2_buf_2', 'pins': {'A': full, 'X': output}, 'source': 'tree'}
            self.positions[name] = point
            lent = min(layout.loads[full], key=lambda load: abs(layout.centre(load[0])[0] - point[0])
                       + abs(layout.centre(load[0])[1] - point[1]))
            self.moves.append((lent[0], lent[1], output))
            self.touched.add(full)
            added[output] = 2
            self.spare_point[output] = point
            nets.add(output)
            return output

        chains = []
        for line in open(self.args.chains):
            fields = line.split()
            if fields:
                chains.append((int(fields[0]), fields[1]))
        order = {}
        for index, (chain, cell) in enumerate(chains):
            order[cell] = index
        self.chain_after = {}
        for cell in sorted(self.registers):
            record = self.registers[cell]
            if not record['new']:
                continue
            point = self.position('register:' + cell)
            clock = record['clock']
            if ('clock', clock) not in sources:
                raise SystemExit(f'eco: no leaf net of {clock} for {cell}')
            # A register whose gate the resynthesis renamed traces to the root in the old netlist, so an
            # ungated clock takes only leaf nets that the layout itself shows to be ungated.
            leaves = {net for net in sources[('clock', clock)]
                      if all(is_sequential(layout.insts[inst]['master']) for inst, _ in layout.loads.get(net, []))
                      and (clock.startswith('GATE:') or not self.layout_gated(net))}
            record['clock_net'] = nearest(leaves, point, LEAF_LIMIT)
            reset = record.get('reset')
            if reset is not None and self.new_signature.get(reset, '').startswith('TIE:'):
                before = set(self.new_cells)
                record['reset_net'] = self.resolve(reset)
                for name in set(self.new_cells) - before:
                    self.positions[name] = point
            else:
                candidates = self.reset_nets.get(self.new_signature.get(reset))
                if not candidates:
                    raise SystemExit(f'eco: no reset net for {cell}')
                record['reset_net'] = tree_net(candidates, point)
            record['enable_net'] = tree_net(sources[('enable', 'any')], point)
            best = None
            for index, (chain, other) in enumerate(chains):
                if index + 1 >= len(chains) or chains[index + 1][0] != chain:
                    continue
                if other not in layout.insts:
                    continue
                other_source, _ = self.clock_source(self.old, other) if other in self.old.cells else (None, [])
                if other_source is None or self.root(other_source) != self.root(clock):
                    continue
                x, y = layout.centre(other)
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, index)
            record['chain_index'] = best[1]

    def root(self, source):
        while source.startswith('GATE:'):
            gate = source[5:]
            net = self.old.cells[gate][1]['CLK']
            net, driver = self.through_buffers(self.old, net)
            if driver is None:
                return net
            source = f'CELL:{driver[0]}' if not is_clock_gate(self.old.cells[driver[0]][0]) else f'GATE:{driver[0]}'
        return source

    # gates left without loads once the changed registers take their new cones
    def sweep(self):
        layout = self.layout
        loads = {net: len(items) for net, items in layout.loads.items()}
        removed_loads = []
        for cell, record in self.registers.items():
            if record['new']:
                continue
            old_net = layout.pins[cell]['D'][1]
            if old_net != record['d']:
                removed_loads.append(old_net)
        for gate, net in self.gates.items():
            old_net = layout.pins[gate]['GATE'][1]
            if old_net != net:
                removed_loads.append(old_net)
        self.dead = []
        self.emptied = set()
        pending = list(removed_loads)
        used_by_copy = set()
        for cell in self.new_cells.values():
            used_by_copy.update(cell['pins'].values())
        for record in self.registers.values():
            used_by_copy.update(v for k, v in record.items() if k in ('d', 'clock_net', 'reset_net', 'enable_net'))
        used_by_copy.update(self.gates.values())
        while pending:
            net = pending.pop()
            loads[net] = loads.get(net, 0) - 1
            if loads[net] > 0 or net in used_by_copy or layout.nets.get(net, {}).get('ports'):
                continue
            driver = layout.driver.get(net)
            if driver is None:
                continue
            inst = driver[0]
            record = layout.insts[inst]
            if record['type'] != 'CORE' or is_sequential(record['master']) or record['master'].startswith('sg13g2_tie'):
                continue
            outputs = [n for p, (d, n) in layout.pins[inst].items() if d == 'OUTPUT']
            if any(loads.get(n, 0) > 0 for n in outputs):
                continue
            self.dead.append(inst)
            self.emptied.update(outputs)
            for pin, (direction, input_net) in layout.pins[inst].items():
                if direction != 'OUTPUT':
                    pending.append(input_net)
                    self.touched.add(input_net)

    def write(self):
        tcl = []
        emit = tcl.append
        emit('set block [ord::get_db_block]')
        emit('set db [ord::get_db]')
        emit('proc eco_net {name} {')
        emit('    set net [[ord::get_db_block] findNet $name]')
        emit('    if {$net eq "NULL"} { error "eco: net $name not found" }')
        emit('    return $net')
        emit('}')
        emit('proc eco_inst {name} {')
        emit('    set inst [[ord::get_db_block] findInst $name]')
        emit('    if {$inst eq "NULL"} { error "eco: instance $name not found" }')
        emit('    return $inst')
        emit('}')
        emit('proc eco_connect {inst pin net} {')
        emit('    set iterm [$inst findITerm $pin]')
        emit('    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }')
        emit('    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }')
        emit('    $iterm connect $net')
        emit('}')
        emit('set ::eco_new_insts {}')
        emit('set ::eco_rerouted {}')
        dbu = self.layout.dbu

        def net_ref(net):
            return f'[eco_net {{{odb_name(net)}}}]'

        for net in sorted(self.new_nets, key=lambda n: int(n.rsplit('_', 1)[1])):
            emit(f'odb::dbNet_create $block {net}')
        for cell in sorted(self.registers):
            record = self.registers[cell]
            if record['new'] and 'q' not in record:
                record['q'] = self.fresh('net')
                emit(f'odb::dbNet_create $block {record["q"]}')
        for name, cell in sorted(self.new_cells.items(), key=lambda item: int(item[0].rsplit('_', 1)[1])):
            x, y = self.positions[name]
            emit(f'set inst [odb::dbInst_create $block [$db findMaster {cell["master"]}] {name}]')
            emit(f'$inst setLocation {int(x)} {int(y)}')
            emit('$inst setPlacementStatus PLACED')
            emit('lappend ::eco_new_insts $inst')
            for pin, net in sorted(cell['pins'].items()):
                emit(f'eco_connect $inst {pin} {net_ref(net)}')
        chains = [tuple(line.split()) for line in open(self.args.chains) if line.strip()]
        inserted = {}
        for cell in sorted(self.registers):
            record = self.registers[cell]
            if not record['new']:
                emit(f'eco_connect [eco_inst {{{odb_name(cell)}}}] D {net_ref(record["d"])}')
                continue
            master = SCAN_MASTER.get(record['master'])
            if master is None:
                raise SystemExit(f'eco: no scan flip-flop for {record["master"]}')
            x, y = self.positions['register:' + cell]
            emit(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {{{odb_name(cell)}}}]')
            emit(f'$inst setLocation {int(x)} {int(y)}')
            emit('$inst setPlacementStatus PLACED')
            emit('lappend ::eco_new_insts $inst')
            emit(f'eco_connect $inst D {net_ref(record["d"])}')
            emit(f'eco_connect $inst Q {net_ref(record["q"])}')
            emit(f'eco_connect $inst CLK {net_ref(record["clock_net"])}')
            emit(f'eco_connect $inst RESET_B {net_ref(record["reset_net"])}')
            emit(f'eco_connect $inst SCE {net_ref(record["enable_net"])}')
            inserted.setdefault(record['chain_index'], []).append(cell)
        new_chains = []
        for index, (chain, cell) in enumerate(chains):
            new_chains.append((chain, cell))
            if index in inserted:
                successor = chains[index + 1][1]
                into = self.layout.pins[successor]['SCD'][1]
                previous = into
                for new_cell in inserted[index]:
                    emit(f'eco_connect [eco_inst {{{odb_name(new_cell)}}}] SCD {net_ref(previous)}')
                    previous = self.registers[new_cell]['q']
                    new_chains.append((chain, new_cell))
                    self.touched.add(previous)
                emit(f'eco_connect [eco_inst {{{odb_name(successor)}}}] SCD {net_ref(previous)}')
                self.touched.add(into)
        for gate, net in sorted(self.gates.items()):
            emit(f'eco_connect [eco_inst {{{odb_name(gate)}}}] GATE {net_ref(net)}')
            self.touched.add(self.layout.pins[gate]['GATE'][1])
        for inst, pin, net in self.moves:
            emit(f'eco_connect [eco_inst {{{odb_name(inst)}}}] {pin} {net_ref(net)}')
        for inst in self.dead:
            emit(f'odb::dbInst_destroy [eco_inst {{{odb_name(inst)}}}]')
        for record in self.registers.values():
            for key in ('clock_net', 'reset_net', 'enable_net'):
                if key in record:
                    self.touched.add(record[key])
        for cell, record in self.registers.items():
            if not record['new']:
                self.touched.add(self.layout.pins[cell]['D'][1])
        rerouted = sorted((self.touched | self.new_nets | {r['q'] for r in self.registers.values() if 'q' in r})
                          - self.emptied)
        for net in rerouted:
            emit(f'lappend ::eco_rerouted {{{odb_name(net)}}}')
        for net in sorted(self.emptied):
            emit(f'set net [[ord::get_db_block] findNet {{{odb_name(net)}}}]')
            emit('if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} '
                 '{ odb::dbNet_destroy $net }')
        with open(self.args.tcl, 'w') as handle:
            handle.write('\n'.join(tcl) + '\n')
        with open(self.args.chains_out, 'w') as handle:
            for chain, cell in new_chains:
                handle.write(f'{chain} {cell}\n')
        new_registers = sorted(c for c, r in self.registers.items() if r['new'])
        changed_registers = sorted(c for c, r in self.registers.items() if not r['new'])
        with open(self.args.report, 'w') as handle:
            handle.write(f'new registers: {len(new_registers)}\n')
            for cell in new_registers:
                r = self.registers[cell]
                handle.write(f'  {cell}  clock {r["clock_net"]}  reset {r["reset_net"]}  chain after '
                             f'{chains[r["chain_index"]][1]}\n')
            handle.write(f'clock gates with a new enable: {len(self.gates)}\n')
            for gate in sorted(self.gates):
                handle.write(f'  {gate}\n')
            handle.write(f'registers with a new cone: {len(changed_registers)}\n')
            for cell in changed_registers:
                handle.write(f'  {cell}\n')
            handle.write(f'gates copied: {len(self.new_cells)}\n')
            masters = {}
            for cell in self.new_cells.values():
                masters[cell['master']] = masters.get(cell['master'], 0) + 1
            for master in sorted(masters):
                handle.write(f'  {master} {masters[master]}\n')
            handle.write(f'gates swept: {len(self.dead)}\n')
            handle.write(f'old loads moved behind a fanout buffer: {len(self.moves)}\n')
            handle.write(f'nets taken from the layout by function, each proved by SAT: {len(self.matches)}\n')
            handle.write(f'functional matches left out as not proved: {len(self.forbidden)}\n')
            for new_net, old_net in sorted(self.forbidden):
                handle.write(f'  {new_net} ~ {old_net}\n')
            handle.write(f'nets to route again: {len(rerouted)}\n')
        with open(self.args.except_out, 'w') as handle:
            for inst in sorted(plain(name) for name in self.dead):
                handle.write(f'removed {inst}\n')
            for cell in new_registers:
                handle.write(f'sink {cell}\n')
        print(open(self.args.report).read())


def main():
    parser = argparse.ArgumentParser(description='functional ECO by cone copy')
    parser.add_argument('--old', required=True, help='netlist the layout was built from')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--dump', required=True, help='eco/dump.tcl output of the layout')
    parser.add_argument('--registers', required=True, help='existing registers whose cones change')
    parser.add_argument('--chains', required=True, help='scan chain order of the layout')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--except-out', required=True, help='cells for the sign-off frozen exceptions')
    args = parser.parse_args()
    forbidden = set()
    for attempt in range(8):
        eco = Eco(args, forbidden)
        try:
            eco.run()
            return
        except Retry:
            print(f'eco: {len(eco.forbidden) - len(forbidden)} functional matches not proved, copied again')
            forbidden = eco.forbidden
    raise SystemExit('eco: functional matches still not proved after eight copies')


if __name__ == '__main__':
    main()
