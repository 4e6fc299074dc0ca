"""Metal-only ECO: maps the cone copy's difference onto the layout's spare cells and writes the reconnection
as OpenROAD Tcl."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_copy import Eco, Retry, TREE_LIMIT, odb_name, plain
from netlist import Netlist, is_clock_gate, is_sequential, read_directions

SPARE = re.compile(r'spare_(\w+?_\d+)_(\w+)_(\d+)$')


class SpareEco(Eco):
    def __init__(self, args, forbidden=frozenset()):
        super().__init__(args, forbidden)
        self.match_clock_gates()

    # A clock gate takes its name from its enable's net, which synthesis names anew, so a gate of the new
    # netlist that clocks exactly the registers of a gate of the layout takes that gate's name.
    def match_clock_gates(self):
        def members(netlist):
            found = {}
            for cell, (master, pins) in netlist.cells.items():
                if not is_sequential(master) or is_clock_gate(master) or master.startswith('RM_'):
                    continue
                net, driver = self.through_buffers(netlist, pins['CLK'])
                if driver is not None and is_clock_gate(netlist.cells[driver[0]][0]):
                    found.setdefault(driver[0], set()).add(cell)
            return found

        old = {frozenset(cells): gate for gate, cells in members(self.old).items() if gate in self.layout.insts}
        renamed = {}
        for gate, cells in members(self.new).items():
            target = old.get(frozenset(cells))
            if target is not None and target != gate:
                renamed[gate] = target
        netlist = self.new
        for gate, target in renamed.items():
            if target in netlist.cells:
                raise SystemExit(f'eco: clock gate {target} is in both netlists with other registers')
            netlist.cells[target] = netlist.cells.pop(gate)
        for net, (cell, pin) in list(netlist.driver.items()):
            if cell in renamed:
                netlist.driver[net] = (renamed[cell], pin)
        for net, loads in netlist.loads.items():
            netlist.loads[net] = [(renamed.get(cell, cell), pin) for cell, pin in loads]
        self.renamed_gates = renamed

    def place(self):
        self.remap()
        super().place()

    # the copied gates again, in the spare kinds only
    def remap(self):
        self.spares = {}
        for name, record in self.layout.insts.items():
            match = SPARE.match(name)
            if match and record['master'] != 'sg13g2_tielo':
                self.spares[name] = {'master': record['master'], 'cluster': match.group(1),
                                     'centre': self.layout.centre(name)}
        kinds = sorted({s['master'] for s in self.spares.values() if not s['master'].startswith('sg13g2_sdf')})
        if not kinds:
            raise SystemExit('eco: the layout has no spare gates')
        if not self.new_cells:
            self.mapped_from = {}
            return

        driven = set()
        for cell in self.new_cells.values():
            driven.update(net for pin, net in cell['pins'].items() if not self._is_input(cell['master'], pin))
        outputs = ({record['d'] for record in self.registers.values()} | set(self.gates.values())) & driven
        inputs = set()
        for cell in self.new_cells.values():
            for pin, net in cell['pins'].items():
                if self._is_input(cell['master'], pin) and net not in driven:
                    inputs.add(net)
        names = {}
        for index, net in enumerate(sorted(inputs)):
            names[net] = f'in_{index}'
        for index, net in enumerate(sorted(outputs, key=lambda n: int(n.rsplit('_', 1)[1]))):
            names[net] = f'out_{index}'
        for net in driven:
            names.setdefault(net, 'w_' + net.rsplit('_', 1)[1])
        lines = ['module vdll_top(' + ', '.join(names[n] for n in sorted(inputs | outputs, key=lambda n: names[n]))
                 + ');']
        lines += [f'  input {names[n]};' for n in sorted(inputs, key=lambda n: names[n])]
        lines += [f'  output {names[n]};' for n in sorted(outputs, key=lambda n: names[n])]
        lines += [f'  wire {names[n]};' for n in sorted(driven - outputs, key=lambda n: names[n])]
        for name, cell in sorted(self.new_cells.items()):
            pins = ', '.join(f'.{pin}({names[net]})' for pin, net in sorted(cell['pins'].items()))
            lines.append(f'  {cell["master"]} {name} ({pins});')
        lines.append('endmodule')

        work = tempfile.mkdtemp(prefix='spare_map_')
        with open(os.path.join(work, 'patch.v'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        liberty = self.liberty
        dont_use = ' '.join(f'-dont_use {cell}' for cell in sorted(read_directions([liberty])) if cell not in kinds)
        script = (f'read_liberty -ignore_miss_func {liberty}; read_verilog {work}/patch.v; hierarchy -top vdll_top; '
                  f'flatten; opt -purge; abc -liberty {liberty} {dont_use}; opt_clean -purge; '
                  f'write_verilog -noattr -noexpr {work}/mapped.v')
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f'eco: the spare mapping failed in {work}:\n{result.stderr[-2000:]}')
        mapped = Netlist(os.path.join(work, 'mapped.v'))

        # back to layout nets
        by_name = {names[n]: n for n in inputs | outputs}
        for alias, target in mapped.alias.items():
            if alias in by_name and target not in by_name:
                by_name[target] = by_name[alias]
        internal = {}

        def net_of(token):
            token = mapped.alias.get(token, token)
            if token in by_name:
                return by_name[token]
            if token in ("1'b0", "1'h0", "1'b1", "1'h1"):
                raise SystemExit('eco: the mapped patch has a constant output or input')
            if token not in internal:
                internal[token] = self.fresh('net')
            return internal[token]

        self.new_cells = {}
        self.mapped_from = {}
        for cell, (master, pins) in sorted(mapped.cells.items()):
            if master not in kinds:
                raise SystemExit(f'eco: the spare mapping used {master}')
            name = self.fresh('gate')
            self.new_cells[name] = {'master': master, 'pins': {p: net_of(n) for p, n in pins.items()},
                                    'source': cell}
        for alias, target in mapped.alias.items():
            if alias in by_name and by_name[alias] in outputs and target in by_name and by_name[target] in inputs:
                self.substitute(by_name[alias], by_name[target])
        queues = {record['q'] for record in self.registers.values() if 'q' in record}
        self.new_nets = (self.new_nets & (outputs | queues)) | set(internal.values())

    def replace_net(self, old, new):
        self.new_nets.discard(old)
        for cell in self.new_cells.values():
            for pin, net in cell['pins'].items():
                if net == old:
                    cell['pins'][pin] = new
        self.substitute(old, new)

    def substitute(self, old, new):
        for record in self.registers.values():
            if record.get('d') == old:
                record['d'] = new
        for gate, net in list(self.gates.items()):
            if net == old:
                self.gates[gate] = new

    # a net that would pass the fanout limit feeds its new loads through spare buffers
    def split_fanout(self):
        super().split_fanout()
        for cell in self.new_cells.values():
            if cell['source'] == 'fanout':
                cell['master'] = 'sg13g2_buf_4'

    # spare clusters of the unit that a register belongs to
    @staticmethod
    def unit_label(cell):
        match = re.match(r'u_channel_bank\.g_channel\[(\d+)\]\.', cell)
        if match:
            return f'channel{match.group(1)}'
        for prefix, label in (('u_channel_bank.', 'bank'), ('u_engine.', 'engine'), ('u_regfile.', 'regfile'),
                              ('u_mem_bist.', 'regfile'), ('u_axi_slave.', 'slave'), ('u_update_control.', 'update'),
                              ('u_reset_control.', 'update')):
            if cell.startswith(prefix):
                return label
        return None

    def spare_domain(self, spare):
        return 'ctrl' if self.spares[spare]['cluster'].startswith('slave') else 'core'

    # root clock and the enables of the layout's clock gates between it and a register
    def gated_root(self, source):
        enables = []
        while source.startswith('GATE:'):
            gate = source[5:]
            if gate.startswith('u_clock_divider.'):
                return 'ctrl', enables
            enables.append(self.layout.pins[gate]['GATE'][1])
            net, driver = self.through_buffers(self.old, self.old.cells[gate][1]['CLK'])
            if driver is None:
                source = net
            elif is_clock_gate(self.old.cells[driver[0]][0]):
                source = f'GATE:{driver[0]}'
            else:
                source = f'CELL:{driver[0]}'
        return ('core' if source == 'clk_core' else source), enables

    def attach(self):
        dbu = self.layout.dbu
        limit = self.args.reach * dbu
        self.flops = {}
        self.reach = {}
        resets = {'core': 'core_reset_n', 'ctrl': 'bus_reset_n'}

        # new registers: enable multiplexers for the layout's gates above them, then a spare flip-flop each
        for cell in sorted(self.registers):
            record = self.registers[cell]
            if not record['new']:
                continue
            key = 'register:' + cell
            if 'q' not in record:
                raise SystemExit(f'eco: new register {cell} reaches no copied cone; list the registers it feeds')
            domain, enables = self.gated_root(record['clock'])
            reset, _ = self.through_buffers(self.new, record.get('reset') or '')
            if domain not in resets or reset != resets[domain]:
                raise SystemExit(f'eco: {cell} has clock {domain} and reset {reset}, which no spare flip-flop has')
            for enable in enables:
                held = self.fresh('net')
                self.new_nets.add(held)
                name = self.fresh('gate')
                self.new_cells[name] = {'master': 'sg13g2_mux2_1', 'source': f'enable of {cell}',
                                        'pins': {'A0': record['q'], 'A1': record['d'], 'S': enable, 'X': held}}
                self.positions[name] = self.positions[key]
                record['d'] = held
            # A spare flip-flop must lie within reach of one of the layout cells that the register's data or
            # output reaches through at most one new gate. Among those, its own unit's clusters come first.
            anchors = self.register_anchors(record)
            if not anchors:
                anchors = [self.positions[key]]
            own = self.unit_label(cell)
            best = None
            for spare, spare_record in self.spares.items():
                if spare in self.flops.values() or not spare_record['master'].startswith('sg13g2_sdfrbpq'):
                    continue
                if self.spare_domain(spare) != domain:
                    continue
                sx, sy = spare_record['centre']
                distance = min(abs(sx - x) + abs(sy - y) for x, y in anchors)
                mine = spare_record['cluster'].rsplit('_', 1)[0] == own
                rank = (not mine, distance)
                if distance <= limit and (best is None or rank < best[0]):
                    best = (rank, spare)
            if best is None:
                raise SystemExit(f'eco: no spare flip-flop of the {domain} domain within {self.args.reach:.0f} um of '
                                 f'the cells that {cell} connects with; make the change as a functional ECO')
            spare = best[1]
            self.flops[cell] = spare
            self.reach[key] = best[0][1] / dbu
            self.positions[key] = self.spares[spare]['centre']
            queue = self.layout.pins[spare]['Q'][1]
            self.replace_net(record['q'], queue)
            record['q'] = queue

        # gates: each at the mean of its neighbours as placed so far, then the nearest free spare of its
        # kind, for a few rounds so that connected gates draw together
        self.assigned = {}
        for round in range(4):
            if round:
                self.settle()
            wanted = []
            for name, cell in self.new_cells.items():
                x, y = self.positions[name]
                for spare, record in self.spares.items():
                    if record['master'] == cell['master']:
                        sx, sy = record['centre']
                        wanted.append((abs(sx - x) + abs(sy - y), name, spare))
            wanted.sort()
            self.assigned = {}
            used = set()
            for distance, name, spare in wanted:
                if name in self.assigned or spare in used:
                    continue
                self.assigned[name] = spare
                used.add(spare)
            for name in self.new_cells:
                if name not in self.assigned:
                    raise SystemExit(f'eco: no spare {self.new_cells[name]["master"]} left for {name}')
        self.settle()
        for name, spare in self.assigned.items():
            x, y = self.positions[name]
            sx, sy = self.spares[spare]['centre']
            self.reach[name] = (abs(sx - x) + abs(sy - y)) / dbu
            if self.reach[name] > self.args.reach:
                raise SystemExit(f'eco: the nearest free {self.new_cells[name]["master"]} lies {self.reach[name]:.0f} um '
                                 f'from where {name} is wanted; make the change as a functional ECO')
        self.nearest_copies()

    # A new gate's input takes, among the layout net of its signal and the nets that the layout's buffers
    # copy it onto, the one with a pin nearest to the gate's spare, as long as that net stays within the
    # fanout limit: a weak driver then does not drive a long new branch that a buffer nearer by can take.
    def nearest_copies(self):
        layout = self.layout
        gained = {}
        for name, spare in self.assigned.items():
            for pin, net in self.new_cells[name]['pins'].items():
                if self._is_input(self.new_cells[name]['master'], pin) and net not in self.new_nets:
                    gained[net] = gained.get(net, 0) + 1
        self.copies_taken = []
        for name, spare in sorted(self.assigned.items()):
            cell = self.new_cells[name]
            sx, sy = self.spares[spare]['centre']
            for pin, net in sorted(cell['pins'].items()):
                if not self._is_input(cell['master'], pin) or net in self.new_nets or net not in layout.driver:
                    continue
                if layout.nets.get(net, {}).get('type') != 'SIGNAL':
                    continue

                def reach(candidate):
                    points = [layout.centre(inst) for inst, _ in layout.loads.get(candidate, [])]
                    if candidate in layout.driver:
                        points.append(layout.centre(layout.driver[candidate][0]))
                    return min(abs(sx - x) + abs(sy - y) for x, y in points)

                copies = []
                queue = [net]
                while queue:
                    current = queue.pop()
                    for inst, load_pin in layout.loads.get(current, []):
                        if load_pin == 'A' and re.match(r'sg13g2_buf_\d+$', layout.insts[inst]['master']) \
                                and not SPARE.match(inst):
                            output = layout.pins[inst]['X'][1]
                            if output is not None and output not in copies:
                                copies.append(output)
                                queue.append(output)
                best = (reach(net), net)
                for copy in copies:
                    if len(layout.loads.get(copy, [])) + gained.get(copy, 0) + 1 > TREE_LIMIT:
                        continue
                    if reach(copy) < best[0]:
                        best = (reach(copy), copy)
                if best[1] != net:
                    cell['pins'][pin] = best[1]
                    gained[net] -= 1
                    gained[best[1]] = gained.get(best[1], 0) + 1
                    self.copies_taken.append((spare, pin, net, best[1], reach(net) / layout.dbu,
                                              best[0] / layout.dbu))

    # layout cells on the nets of a new register's data and output, and on those of the new gates beside them
    def register_anchors(self, record):
        nets = {record['d'], record['q']}
        for cell in self.new_cells.values():
            if record['d'] in cell['pins'].values() or record['q'] in cell['pins'].values():
                nets.update(cell['pins'].values())
        anchors = []
        for net in nets:
            if net in self.layout.driver:
                anchors.append(self.layout.centre(self.layout.driver[net][0]))
            for inst, _ in self.layout.loads.get(net, [])[:12]:
                anchors.append(self.layout.centre(inst))
        return anchors

    # each gate's wanted place from its neighbours at their spare places
    def settle(self):
        where = {}
        for name, spare in self.assigned.items():
            where[name] = self.spares[spare]['centre']
        members = {}
        for name, cell in self.new_cells.items():
            for net in cell['pins'].values():
                members.setdefault(net, []).append(name)
        for name, cell in self.new_cells.items():
            points = []
            for pin, net in cell['pins'].items():
                if net in self.layout.driver:
                    points.append(self.layout.centre(self.layout.driver[net][0]))
                for inst, _ in self.layout.loads.get(net, [])[:12]:
                    points.append(self.layout.centre(inst))
                points += [where[m] for m in members.get(net, []) if m != name and m in where]
                for cell_name, record in self.registers.items():
                    if record.get('d') == net or record.get('q') == net:
                        points.append(self.positions['register:' + cell_name] if record['new']
                                      else self.layout.centre(cell_name))
            if points:
                self.positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # gates of the old cones left without loads stay in place, since no cell may be removed
    def sweep(self):
        super().sweep()
        self.unloaded = list(self.dead)
        self.dead = []

    def write(self):
        tcl = []
        emit = tcl.append
        emit('set block [ord::get_db_block]')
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
        emit('set ::eco_rerouted {}')
        emit('set ::eco_emptied {}')

        def net_ref(net):
            return f'[eco_net {{{odb_name(net)}}}]'

        for net in sorted(self.new_nets, key=lambda n: int(n.rsplit('_', 1)[1])):
            emit(f'odb::dbNet_create $block {net}')

        # every connection, with the pins that each net gains and loses
        gained = {}
        lost = {}

        def connect(inst, pin, net, reference):
            old = self.layout.pins.get(inst, {}).get(pin)
            if old is not None and old[1] == net:
                return
            if old is not None:
                lost.setdefault(old[1], set()).add((inst, pin))
            gained.setdefault(net, set()).add((inst, pin))
            emit(f'eco_connect {reference} {pin} {net_ref(net)}')

        emptied = set()
        for name, cell in sorted(self.new_cells.items(), key=lambda item: int(item[0].rsplit('_', 1)[1])):
            spare = self.assigned[name]
            emit(f'set inst [eco_inst {odb_name(spare)}]')
            emit('$inst setDoNotTouch 0')
            for pin, net in sorted(cell['pins'].items()):
                connect(spare, pin, net, '$inst')
            emit('$inst setDoNotTouch 1')
            for pin, (direction, net) in self.layout.pins[spare].items():
                if direction != 'OUTPUT':
                    emptied.add(net)
        self.unchanged = []
        for cell in sorted(self.registers):
            record = self.registers[cell]
            if record['new']:
                spare = self.flops[cell]
                connect(spare, 'D', record['d'], f'[eco_inst {odb_name(spare)}]')
                emptied.add(self.layout.pins[spare]['D'][1])
                continue
            if self.layout.pins[cell]['D'][1] == record['d']:
                self.unchanged.append(cell)
                continue
            connect(cell, 'D', record['d'], f'[eco_inst {{{odb_name(cell)}}}]')
        for gate, net in sorted(self.gates.items()):
            connect(gate, 'GATE', net, f'[eco_inst {{{odb_name(gate)}}}]')
        for inst, pin, net in self.moves:
            connect(inst, pin, net, f'[eco_inst {{{odb_name(inst)}}}]')

        # an emptied tie net: it keeps its tie cell as its only pin, so that the tie cell stays in the netlist
        # as in the layout, and loses its wire to the freed pin
        for net in sorted(emptied):
            if gained.get(net):
                raise SystemExit(f'eco: tie net {net} gains a load')
            emit(f'set net [eco_net {{{odb_name(net)}}}]')
            emit('if {[llength [$net getITerms]] > 1} { error "eco: [$net getName] still has loads" }')
            emit('lappend ::eco_emptied [$net getName]')
            emit('if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }')

        # nets whose pins change, the new ones among them
        self.touched = {net for net in set(gained) | set(lost) if gained.get(net, set()) != lost.get(net, set())}
        rerouted = sorted((self.touched | self.new_nets) - emptied)
        self.emptied_count = len(emptied)
        for net in rerouted:
            emit(f'lappend ::eco_rerouted {{{odb_name(net)}}}')
        with open(self.args.tcl, 'w') as handle:
            handle.write('\n'.join(tcl) + '\n')
        with open(self.args.nets_out, 'w') as handle:
            for net in rerouted:
                handle.write(plain(net) + '\n')
        endpoints = [f'{plain(spare)}/D' for spare in self.flops.values()]
        endpoints += [f'{plain(cell)}/D' for cell, record in self.registers.items()
                      if not record['new'] and cell not in self.unchanged]
        endpoints += [f'{plain(gate)}/GATE' for gate, net in self.gates.items() if self.layout.pins[gate]['GATE'][1] != net]
        with open(self.args.endpoints_out, 'w') as handle:
            for pin in sorted(endpoints):
                handle.write(pin + '\n')

        by_kind = {}
        for cell in self.new_cells.values():
            by_kind[cell['master']] = by_kind.get(cell['master'], 0) + 1
        with open(self.args.report, 'w') as handle:
            changed = sorted(c for c, r in self.registers.items() if not r['new'] and c not in self.unchanged)
            handle.write(f'registers with a new cone: {len(changed)}\n')
            for cell in changed:
                handle.write(f'  {cell}\n')
            handle.write(f'listed registers whose cone maps onto its old net: {len(self.unchanged)}\n')
            handle.write(f'new registers on spare flip-flops: {len(self.flops)}\n')
            for cell in sorted(self.flops):
                handle.write(f'  {cell}  {self.flops[cell]}  {self.reach["register:" + cell]:.1f}\n')
            moved = [g for g, n in self.gates.items() if self.layout.pins[g]['GATE'][1] != n]
            spared = [c for c in self.new_cells.values() if c['source'].startswith('enable of')]
            handle.write(f'enable multiplexers for new registers: {len(spared)}\n')
            handle.write(f'clock gates with a new enable: {len(moved)}\n')
            for gate in sorted(moved):
                handle.write(f'  {plain(gate)}\n')
            handle.write(f'old loads moved behind a spare buffer: {len(self.moves)}\n')
            handle.write(f'spare gates used: {len(self.new_cells)}\n')
            for master in sorted(by_kind):
                handle.write(f'  {master} {by_kind[master]}\n')
            handle.write('spare  kind  distance from the place its neighbours ask for (um)\n')
            for name in sorted(self.new_cells, key=lambda n: int(n.rsplit('_', 1)[1])):
                handle.write(f'  {self.assigned[name]}  {self.new_cells[name]["master"]}  {self.reach[name]:.1f}\n')
            handle.write(f'inputs moved to a buffered copy of their net nearer to the spare: {len(self.copies_taken)}\n')
            for spare, pin, net, copy, before, after in self.copies_taken:
                handle.write(f'  {pin} of {spare}: {plain(net)} ({before:.1f} um) to {plain(copy)} ({after:.1f} um)\n')
            handle.write(f'gates of the old cones left without loads, kept in place: {len(self.unloaded)}\n')
            for inst in sorted(self.unloaded):
                handle.write(f'  {plain(inst)}\n')
            handle.write(f'nets taken from the layout by function, each proved by SAT: {len(self.matches)}\n')
            handle.write(f'spare tie nets emptied, each left on its tie cell alone: {len(emptied)}\n')
            handle.write(f'nets to route again: {len(rerouted)}\n')
        print(open(self.args.report).read())


def main():
    parser = argparse.ArgumentParser(description='metal-only ECO on spare cells')
    parser.add_argument('--old', required=True, help='netlist the layout was built from')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--dump', required=True, help='eco/dump.tcl output of the layout')
    parser.add_argument('--registers', required=True, help='existing registers whose cones change')
    parser.add_argument('--chains', required=True, help='scan chain order of the layout')
    parser.add_argument('--liberty', required=True, help='Liberty of the spare kinds, for the mapping')
    parser.add_argument('--reach', type=float, default=400.0,
                        help='largest distance in um from a spare to where its neighbours want it')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--nets-out', required=True, help='nets to route again, one a line')
    parser.add_argument('--endpoints-out', required=True, help='register and clock gate pins that the change feeds')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    forbidden = set()
    for attempt in range(8):
        eco = SpareEco(args, forbidden)
        eco.liberty = args.liberty
        try:
            eco.run()
            return
        except Retry:
            print(f'eco: {len(eco.forbidden) - len(forbidden)} functional matches not proved, mapped again')
            forbidden = eco.forbidden
    raise SystemExit('eco: functional matches still not proved after eight attempts')


if __name__ == '__main__':
    main()
