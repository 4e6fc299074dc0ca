import os
import re
import subprocess
import sys
from types import SimpleNamespace

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'spare_map.py')
PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
LIBERTY = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'
PREFIX = 'eco_test'
ROW = 3.78
OUTPUT_PINS = {'Q', 'X', 'Y', 'GCLK', 'L_LO'}
WIDTH = {'sg13g2_a21oi_1': 2.4, 'sg13g2_and2_1': 2.4, 'sg13g2_buf_4': 3.84, 'sg13g2_inv_1': 1.44,
         'sg13g2_mux2_1': 4.8, 'sg13g2_nand2_1': 1.92, 'sg13g2_nor2_1': 1.92, 'sg13g2_or2_1': 2.4,
         'sg13g2_sdfrbpq_1': 16.8, 'sg13g2_slgcp_1': 8.16, 'sg13g2_tielo': 1.92, 'sg13g2_xor2_1': 3.84}
GATE_INPUTS = {'sg13g2_a21oi_1': ('A1', 'A2', 'B1'), 'sg13g2_and2_1': ('A', 'B'), 'sg13g2_buf_4': ('A',),
               'sg13g2_inv_1': ('A',), 'sg13g2_mux2_1': ('A0', 'A1', 'S'), 'sg13g2_nand2_1': ('A', 'B'),
               'sg13g2_nor2_1': ('A', 'B'), 'sg13g2_or2_1': ('A', 'B')}
INPUTS = ('clk_core', 'rst_n', 'test_mode', 'scan_en', 'fe_tick', 's_axi_wvalid')
OUTPUTS = ('clk_ctrl_out', 'irq')
CLOCKS = {'clk_core', 'clk_ctrl_out', 'u_engine.step_clock'}

BUSY = 'u_engine.busy$_DFF_PN0_'
DONE = 'u_engine.done$_DFF_PN0_'
IRQ_PENDING = 'u_axi_slave.irq_pending$_DFF_PN0_'


def register(clock, data, output, reset):
    return ('sg13g2_dfrbpq_1', {'CLK': clock, 'D': data, 'Q': output, 'RESET_B': reset})


def gate(master, **pins):
    return (master, pins)


# the layout's netlist: cell name, master and pins, place as (x in um, row)
def base_design():
    cells = [
        ('u_reset_control.core_ready$_DFF_PN0_', register('clk_core', 'rst_n', 'u_reset_control.core_ready', 'rst_n'),
         (10, 2)),
        ('u_reset_control.core_reset_n_sg13g2_or2_1_X',
         gate('sg13g2_or2_1', A='u_reset_control.core_ready', B='test_mode', X='core_reset_n'), (30, 2)),
        ('u_reset_control.bus_ready$_DFF_PN0_',
         register('clk_ctrl_out', 'core_reset_n', 'u_reset_control.bus_ready', 'rst_n'), (10, 3)),
        ('u_reset_control.bus_reset_n_sg13g2_or2_1_X',
         gate('sg13g2_or2_1', A='u_reset_control.bus_ready', B='test_mode', X='bus_reset_n'), (30, 3)),
        ('u_clock_divider.phase$_DFF_PN0_',
         register('clk_core', 'u_clock_divider.phase$_DFF_PN0__D', 'ctrl_phase', 'core_reset_n'), (40, 2)),
        ('u_clock_divider.phase$_DFF_PN0__D_sg13g2_inv_1_Y',
         gate('sg13g2_inv_1', A='ctrl_phase', Y='u_clock_divider.phase$_DFF_PN0__D'), (60, 2)),
        ('u_clock_divider.u_gate.u_cell',
         gate('sg13g2_slgcp_1', CLK='clk_core', GATE='ctrl_phase', GCLK='clk_ctrl_out', SCE='scan_en'), (40, 3)),

        ('u_engine.enabled$_DFF_PN0_',
         register('clk_core', 'u_engine.enabled$_DFF_PN0__D', 'u_engine.enabled', 'core_reset_n'), (60, 6)),
        ('u_engine.enabled$_DFF_PN0__D_sg13g2_or2_1_X',
         gate('sg13g2_or2_1', A='u_engine.enabled', B='fe_tick', X='u_engine.enabled$_DFF_PN0__D'), (80, 6)),
        ('u_engine.count[0]$_DFF_PN0_',
         register('clk_core', 'u_engine.count[0]$_DFF_PN0__D', 'u_engine.count[0]', 'core_reset_n'), (60, 7)),
        ('u_engine.count[0]$_DFF_PN0__D_sg13g2_inv_1_Y',
         gate('sg13g2_inv_1', A='u_engine.count[0]', Y='u_engine.count[0]$_DFF_PN0__D'), (80, 7)),
        ('u_engine.count[1]$_DFF_PN0_',
         register('clk_core', 'u_engine.count[1]$_DFF_PN0__D', 'u_engine.count[1]', 'core_reset_n'), (60, 8)),
        ('u_engine.count[1]$_DFF_PN0__D_sg13g2_xor2_1_X',
         gate('sg13g2_xor2_1', A='u_engine.count[0]', B='u_engine.count[1]', X='u_engine.count[1]$_DFF_PN0__D'),
         (80, 8)),
        (BUSY, register('clk_core', 'u_engine.busy$_DFF_PN0__D', 'u_engine.busy', 'core_reset_n'), (90, 9)),
        ('u_engine.busy$_DFF_PN0__D_sg13g2_nor2_1_Y',
         gate('sg13g2_nor2_1', A='u_engine.count[0]', B='u_engine.count[1]', Y='u_engine.busy$_DFF_PN0__D'),
         (85, 8)),
        (DONE, register('clk_core', 'u_engine.done$_DFF_PN0__D', 'u_engine.done', 'core_reset_n'), (90, 10)),
        ('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y',
         gate('sg13g2_inv_1', A='u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y_A', Y='u_engine.done$_DFF_PN0__D'),
         (110, 10)),
        ('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y_A_sg13g2_nand2_1_Y',
         gate('sg13g2_nand2_1', A='u_engine.busy', B='u_engine.enabled',
              Y='u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y_A'),
         (112, 10)),
        ('u_engine.u_step_gate.u_cell',
         gate('sg13g2_slgcp_1', CLK='clk_core', GATE='u_engine.step_enable', GCLK='u_engine.step_clock',
              SCE='scan_en'), (60, 11)),
        ('u_engine.step_enable_sg13g2_and2_1_X',
         gate('sg13g2_and2_1', A='u_engine.busy', B='fe_tick', X='u_engine.step_enable'), (70, 11)),
        ('u_engine.step$_DFFE_PN0P_',
         register('u_engine.step_clock', 'u_engine.step$_DFFE_PN0P__D', 'u_engine.step', 'core_reset_n'), (80, 12)),
        ('u_engine.step$_DFFE_PN0P__D_sg13g2_inv_1_Y',
         gate('sg13g2_inv_1', A='u_engine.step', Y='u_engine.step$_DFFE_PN0P__D'), (100, 12)),

        ('u_axi_slave.write_pending$_DFF_PN0_',
         register('clk_ctrl_out', 's_axi_wvalid', 'u_axi_slave.write_pending', 'bus_reset_n'), (10, 20)),
        (IRQ_PENDING, register('clk_ctrl_out', 'u_axi_slave.irq_pending$_DFF_PN0__D', 'irq', 'bus_reset_n'), (10, 21)),
        ('u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X',
         gate('sg13g2_or2_1', A='irq', B='u_axi_slave.write_pending', X='u_axi_slave.irq_pending$_DFF_PN0__D'),
         (30, 21)),
    ]
    return {name: (master, pins, place) for name, (master, pins), place in cells}


# cluster, kind, index, x in um, row
BASE_SPARES = [
    ('engine_0', 'nand2_1', 0, 100, 14), ('engine_0', 'nor2_1', 0, 104, 14), ('engine_0', 'inv_1', 0, 108, 14),
    ('engine_0', 'and2_1', 0, 112, 14), ('engine_0', 'or2_1', 0, 116, 14), ('engine_0', 'a21oi_1', 0, 100, 15),
    ('engine_0', 'mux2_1', 0, 105, 15), ('engine_0', 'buf_4', 0, 112, 15), ('engine_0', 'sdfrbpq_1', 0, 100, 16),
    ('engine_0', 'sdfrbpq_1', 1, 100, 17),
    ('engine_1', 'and2_1', 0, 200, 5), ('engine_1', 'sdfrbpq_1', 0, 200, 6),
    ('slave_0', 'or2_1', 0, 10, 26), ('slave_0', 'mux2_1', 0, 14, 26), ('slave_0', 'sdfrbpq_1', 0, 10, 27),
    ('slave_0', 'sdfrbpq_1', 1, 10, 28),
    ('update_0', 'sdfrbpq_1', 0, 10, 18),
]


# changes of the new netlist
def and_term(design):
    place = design.pop('u_engine.busy$_DFF_PN0__D_sg13g2_nor2_1_Y')[2]
    design['u_engine.busy$_DFF_PN0__D_sg13g2_and2_1_X_A_sg13g2_nor2_1_Y'] = (
        'sg13g2_nor2_1', {'A': 'u_engine.count[0]', 'B': 'u_engine.count[1]',
                          'Y': 'u_engine.busy$_DFF_PN0__D_sg13g2_and2_1_X_A'}, place)
    design['u_engine.busy$_DFF_PN0__D_sg13g2_and2_1_X'] = (
        'sg13g2_and2_1', {'A': 'u_engine.busy$_DFF_PN0__D_sg13g2_and2_1_X_A', 'B': 'u_engine.enabled',
                          'X': 'u_engine.busy$_DFF_PN0__D'}, place)


def done_from_and(design, first, second):
    design.pop('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y')
    place = design.pop('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y_A_sg13g2_nand2_1_Y')[2]
    design['u_engine.done$_DFF_PN0__D_sg13g2_and2_1_X'] = (
        'sg13g2_and2_1', {'A': first, 'B': second, 'X': 'u_engine.done$_DFF_PN0__D'}, place)


def done_from_register(design, net):
    design.pop('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y')
    design.pop('u_engine.done$_DFF_PN0__D_sg13g2_inv_1_Y_A_sg13g2_nand2_1_Y')
    master, pins, place = design[DONE]
    design[DONE] = (master, dict(pins, D=net), place)


def new_register(design, name, clock, data, output, reset):
    master, pins = register(clock, data, output, reset)
    design[name] = (master, pins, (0, 0))


def irq_from(design, net):
    place = design.pop('u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X')[2]
    design['u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X_A_sg13g2_or2_1_X'] = (
        'sg13g2_or2_1', {'A': 'irq', 'B': 'u_axi_slave.write_pending',
                         'X': 'u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X_A'}, place)
    design['u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X'] = (
        'sg13g2_or2_1', {'A': 'u_axi_slave.irq_pending$_DFF_PN0__D_sg13g2_or2_1_X_A', 'B': net,
                         'X': 'u_axi_slave.irq_pending$_DFF_PN0__D'}, place)


# files in the forms that synthesis, eco/dump.tcl and the scan insertion write
def identifier(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else f'\\{name} '


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def verilog(design):
    ports = set(INPUTS) | set(OUTPUTS)
    nets = {net for _, pins, _ in design.values() for net in pins.values()} - ports
    lines = ['(* top =  1  *)', f'module vdll_top({", ".join(INPUTS + OUTPUTS)});']
    for direction, names in (('input', INPUTS), ('output', OUTPUTS)):
        for port in names:
            lines += [f'  {direction} {port};', f'  wire {port};']
    lines += [f'  wire {identifier(net)};' for net in sorted(nets)]
    for name, (master, pins, _) in design.items():
        lines.append(f'  {master} {identifier(name)} (')
        lines.append(',\n'.join(f'    .{pin}({identifier(net)})' for pin, net in sorted(pins.items())))
        lines.append('  );')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def layout(design, spares):
    insts = {}
    chain = []
    for name, (master, pins, (x, row)) in design.items():
        pins = dict(pins)
        if master == 'sg13g2_dfrbpq_1':
            master = 'sg13g2_sdfrbpq_1'
            pins['SCE'] = 'scan_en'
            chain.append(name)
        insts[name] = (master, pins, x, row * ROW)

    for cluster, kind, index, x, row in spares:
        name = f'spare_{cluster}_{kind}_{index}'
        master = 'sg13g2_' + kind
        low = name + '_low'
        if kind.startswith('sdfrbpq'):
            slave = cluster.startswith('slave')
            pins = {'CLK': 'clk_ctrl_out' if slave else 'clk_core', 'D': low, 'Q': name + '_q',
                    'RESET_B': 'bus_reset_n' if slave else 'core_reset_n', 'SCE': 'scan_en'}
            chain.append(name)
        else:
            pins = {pin: low for pin in GATE_INPUTS[master]}
        insts[name] = (master, pins, x, row * ROW)
        insts[name + '_tie'] = ('sg13g2_tielo', {'L_LO': low}, x + WIDTH[master], row * ROW)

    previous = 'scan_in'
    for name in chain:
        insts[name][1]['SCD'] = previous
        previous = insts[name][1]['Q']
    ports = {port: [port] for port in INPUTS + OUTPUTS + ('scan_in',)}
    ports.setdefault(previous, []).append('scan_out')

    lines = ['dbu\t1000']
    nets = set(ports)
    for name, (master, pins, x, y) in insts.items():
        lines.append(f'inst\t{escaped(name)}\t{master}\tCORE\t{round(x * 1000)}\t{round(y * 1000)}\t'
                     f'{round(WIDTH[master] * 1000)}\t{round(ROW * 1000)}\tR0\tPLACED')
        for pin, net in pins.items():
            direction = 'OUTPUT' if pin in OUTPUT_PINS else 'INPUT'
            lines.append(f'pin\t{escaped(name)}\t{pin}\t{direction}\t{escaped(net)}')
            nets.add(net)
    for net in sorted(nets):
        kind = 'CLOCK' if net in CLOCKS else 'SIGNAL'
        lines.append(f'net\t{escaped(net)}\t{kind}\t{",".join(ports.get(net, []))}')
    for index in range(32):
        lines.append(f'row\tROW_{index}\t0\t{round(index * ROW * 1000)}\t1000\t480\t{round(ROW * 1000)}\t'
                     f'{"MX" if index % 2 else "R0"}')
    chains = ''.join(f'0 {name}\n' for name in chain)
    return '\n'.join(lines) + '\n', chains


def run_spare_map(folder, new, spares, registers, reach=None, base=None):
    folder.mkdir(exist_ok=True)
    base = base or base_design()
    dump, chains = layout(base, spares)
    files = {'old.v': verilog(base), 'new.v': verilog(new), 'start.tsv': dump,
             'registers.txt': ''.join(line + '\n' for line in registers), 'scan_chains.txt': chains}
    for name, text in files.items():
        (folder / name).write_text(text)
    command = [sys.executable, SCRIPT, '--old', folder / 'old.v', '--new', folder / 'new.v',
               '--dump', folder / 'start.tsv', '--registers', folder / 'registers.txt',
               '--chains', folder / 'scan_chains.txt', '--liberty', LIBERTY, '--prefix', PREFIX,
               '--tcl', folder / 'edits.tcl', '--nets-out', folder / 'nets.txt',
               '--endpoints-out', folder / 'endpoints.txt', '--report', folder / 'report.txt']
    if reach is not None:
        command += ['--reach', str(reach)]
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=300)

    def lines(name):
        path = folder / name
        return path.read_text().splitlines() if path.exists() else []

    return SimpleNamespace(status=result.returncode, message=result.stderr, edits=lines('edits.tcl'),
                           nets=lines('nets.txt'), endpoints=lines('endpoints.txt'), report=lines('report.txt'))


# reading the outputs
def section(report, title):
    for index, line in enumerate(report):
        if line.startswith(title + ': '):
            count = int(line.split(': ')[1])
            return [entry.strip() for entry in report[index + 1:index + 1 + count]]
    raise AssertionError(f'no "{title}" in the report')


def spare_blocks(edits):
    blocks = {}
    for index, line in enumerate(edits):
        match = re.fullmatch(r'set inst \[eco_inst (spare_\w+)\]', line)
        if match:
            end = edits.index('$inst setDoNotTouch 1', index)
            blocks[match.group(1)] = edits[index:end + 1]
    return blocks


def connections(block):
    found = {}
    for line in block:
        match = re.fullmatch(r'eco_connect \$inst (\w+) \[eco_net \{(.+)\}\]', line)
        if match:
            found[match.group(1)] = match.group(2).replace('\\', '')
    return found


def check_spare(edits, spare):
    block = spare_blocks(edits)[spare]
    assert block[1] == '$inst setDoNotTouch 0'
    assert block[-1] == '$inst setDoNotTouch 1'
    assert all(line.startswith('eco_connect $inst ') for line in block[2:-1])
    return connections(block)


def check_ties(edits, spares):
    # an emptied tie net keeps its tie cell as its only pin and loses its wire; no net or cell is destroyed
    assert not any('dbNet_destroy' in line or 'dbInst_destroy' in line for line in edits)
    emptied = [index for index, line in enumerate(edits)
               if line == 'if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }']
    nets = []
    for index in emptied:
        start = max(i for i in range(index) if edits[i].startswith('set net '))
        net = re.fullmatch(r'set net \[eco_net \{(\w+)\}\]', edits[start]).group(1)
        block = edits[start:index + 1]
        assert net.endswith('_low')
        assert block[1] == 'if {[llength [$net getITerms]] > 1} { error "eco: [$net getName] still has loads" }'
        assert block[2] == 'lappend ::eco_emptied [$net getName]'
        nets.append(net)
    assert sorted(nets) == sorted(spare + '_low' for spare in spares)


def register_input(edits, cell):
    pattern = re.compile(r'eco_connect \[eco_inst \{?' + re.escape(cell) + r'\}?\] D \[eco_net \{(.+)\}\]')
    found = [match.group(1) for match in map(pattern.fullmatch, edits) if match]
    assert len(found) == 1, f'{cell}/D is connected {len(found)} times'
    return found[0].replace('\\', '')


def test_and_term_on_spare_gate(tmp_path):
    new = base_design()
    and_term(new)
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [BUSY])
    assert outcome.status == 0, outcome.message

    assert section(outcome.report, 'registers with a new cone') == [BUSY]
    assert section(outcome.report, 'spare gates used') == ['sg13g2_and2_1 1']

    # the nearer of the two and2 spares
    assert list(spare_blocks(outcome.edits)) == ['spare_engine_0_and2_1_0']
    pins = check_spare(outcome.edits, 'spare_engine_0_and2_1_0')
    assert sorted(pins) == ['A', 'B', 'X']
    assert sorted([pins['A'], pins['B']]) == ['u_engine.busy$_DFF_PN0__D', 'u_engine.enabled']
    assert re.fullmatch(PREFIX + r'_net_\d+', pins['X'])
    assert f'odb::dbNet_create $block {pins["X"]}' in outcome.edits
    assert register_input(outcome.edits, BUSY) == pins['X']

    check_ties(outcome.edits, ['spare_engine_0_and2_1_0'])
    assert 'spare tie nets emptied, each left on its tie cell alone: 1' in outcome.report
    assert outcome.endpoints == [BUSY + '/D']


def test_nets_list_holds_changed_nets_only(tmp_path):
    new = base_design()
    and_term(new)
    done_from_and(new, 'u_engine.busy', 'u_engine.enabled')
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [BUSY, DONE])
    assert outcome.status == 0, outcome.message

    # done's new and2 is its old nand2 and inverter, found by simulation and proved
    assert section(outcome.report, 'registers with a new cone') == [BUSY]
    assert 'listed registers whose cone maps onto its old net: 1' in outcome.report
    assert 'nets taken from the layout by function, each proved by SAT: 1' in outcome.report
    output = check_spare(outcome.edits, 'spare_engine_0_and2_1_0')['X']
    assert sorted(outcome.nets) == sorted(['u_engine.busy$_DFF_PN0__D', 'u_engine.enabled', output])
    assert 'u_engine.done$_DFF_PN0__D' not in outcome.nets
    assert 'nets to route again: 3' in outcome.report
    assert not any(DONE in line for line in outcome.edits)
    assert outcome.endpoints == [BUSY + '/D']


def test_new_register_behind_layout_clock_gate(tmp_path):
    new = base_design()
    new_register(new, 'u_engine.step_last$_DFFE_PN0P_', 'u_engine.step_clock', 'u_engine.step',
                 'u_engine.step_last', 'core_reset_n')
    done_from_and(new, 'u_engine.step_last', 'u_engine.enabled')
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [DONE])
    assert outcome.status == 0, outcome.message

    # the spare runs on the root clock, so a mux holds it while the gate is off
    placed = section(outcome.report, 'new registers on spare flip-flops')
    assert len(placed) == 1
    cell, flop, distance = placed[0].split()
    assert cell == 'u_engine.step_last$_DFFE_PN0P_'
    assert flop in ('spare_engine_0_sdfrbpq_1_0', 'spare_engine_0_sdfrbpq_1_1')
    assert not any(' CLK ' in line for line in outcome.edits)
    assert 'enable multiplexers for new registers: 1' in outcome.report
    mux = [spare for spare in spare_blocks(outcome.edits) if '_mux2_1_' in spare]
    assert len(mux) == 1
    pins = check_spare(outcome.edits, mux[0])
    assert pins['S'] == 'u_engine.step_enable'
    assert pins['A0'] == flop + '_q'
    assert pins['A1'] == 'u_engine.step'
    assert register_input(outcome.edits, flop) == pins['X']

    and2 = [spare for spare in spare_blocks(outcome.edits) if '_and2_1_' in spare]
    assert len(and2) == 1
    term = check_spare(outcome.edits, and2[0])
    assert sorted([term['A'], term['B']]) == sorted([flop + '_q', 'u_engine.enabled'])
    assert register_input(outcome.edits, DONE) == term['X']
    check_ties(outcome.edits, [flop, mux[0], and2[0]])
    assert flop + '_q' in outcome.nets


# a register outside the slave unit takes a slave spare too, though a core spare lies nearer
@pytest.mark.parametrize('name', ['u_axi_slave.write_seen', 'write_seen'])
def test_control_clock_register_on_slave_spare(tmp_path, name):
    new = base_design()
    new_register(new, name + '$_DFF_PN0_', 'clk_ctrl_out', 'u_axi_slave.write_pending', name, 'bus_reset_n')
    irq_from(new, name)
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [IRQ_PENDING])
    assert outcome.status == 0, outcome.message

    placed = section(outcome.report, 'new registers on spare flip-flops')
    assert len(placed) == 1
    cell, flop, distance = placed[0].split()
    assert cell == name + '$_DFF_PN0_'
    assert flop in ('spare_slave_0_sdfrbpq_1_0', 'spare_slave_0_sdfrbpq_1_1')
    assert 'enable multiplexers for new registers: 0' in outcome.report
    assert register_input(outcome.edits, flop) == 'u_axi_slave.write_pending'
    assert section(outcome.report, 'spare gates used') == ['sg13g2_or2_1 1']
    term = check_spare(outcome.edits, 'spare_slave_0_or2_1_0')
    assert sorted([term['A'], term['B']]) == sorted([flop + '_q', 'u_axi_slave.irq_pending$_DFF_PN0__D'])
    assert register_input(outcome.edits, IRQ_PENDING) == term['X']


@pytest.mark.parametrize('clock, reset, named', [('clk_ctrl_out', 'core_reset_n', 'ctrl'),
                                                 ('clk_core', 'bus_reset_n', 'core')])
def test_register_without_matching_spare_fails(tmp_path, clock, reset, named):
    new = base_design()
    new_register(new, 'u_axi_slave.write_seen$_DFF_PN0_', clock, 'u_axi_slave.write_pending',
                 'u_axi_slave.write_seen', reset)
    irq_from(new, 'u_axi_slave.write_seen')
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [IRQ_PENDING])
    assert outcome.status == 1
    assert not outcome.edits
    assert outcome.message.strip() == (f'eco: u_axi_slave.write_seen$_DFF_PN0_ has clock {named} and reset {reset}, '
                                       'which no spare flip-flop has')


@pytest.mark.parametrize('x, fails', [(3100, True), (120, False)])
def test_spare_gate_reach(tmp_path, x, fails):
    new = base_design()
    and_term(new)
    spares = [spare for spare in BASE_SPARES if spare[1] != 'and2_1'] + [('engine_1', 'and2_1', 0, x, 14)]
    outcome = run_spare_map(tmp_path, new, spares, [BUSY], reach=400)
    if not fails:
        assert outcome.status == 0, outcome.message
        assert list(spare_blocks(outcome.edits)) == ['spare_engine_1_and2_1_0']
        return
    assert outcome.status == 1
    assert not outcome.edits
    match = re.fullmatch(r'eco: the nearest free sg13g2_and2_1 lies (\d+) um from where ' + PREFIX
                         + r'_gate_\d+ is wanted; make the change as a functional ECO', outcome.message.strip())
    assert match, outcome.message
    assert 2900 < int(match.group(1)) < 3100
    assert 'Traceback' not in outcome.message


@pytest.mark.parametrize('cluster', ['update_0', 'engine_2'])
def test_spare_flop_reach(tmp_path, cluster):
    new = base_design()
    new_register(new, 'u_engine.busy_delay$_DFF_PN0_', 'clk_core', 'u_engine.busy', 'u_engine.busy_delay',
                 'core_reset_n')
    done_from_register(new, 'u_engine.busy_delay')
    spares = [spare for spare in BASE_SPARES if spare[1] != 'sdfrbpq_1' or spare[0] == 'slave_0']
    spares.append((cluster, 'sdfrbpq_1', 0, 3100, 14))
    near = run_spare_map(tmp_path / 'near', new, spares[:-1] + [(cluster, 'sdfrbpq_1', 0, 120, 16)], [DONE],
                         reach=400)
    assert near.status == 0, near.message
    placed = section(near.report, 'new registers on spare flip-flops')
    assert [line.split()[:2] for line in placed] == [['u_engine.busy_delay$_DFF_PN0_', f'spare_{cluster}_sdfrbpq_1_0']]
    assert register_input(near.edits, DONE) == f'spare_{cluster}_sdfrbpq_1_0_q'

    outcome = run_spare_map(tmp_path / 'far', new, spares, [DONE], reach=400)
    assert outcome.status == 1, outcome.report
    assert not outcome.edits
    assert outcome.message.strip() == ('eco: no spare flip-flop of the core domain within 400 um of the cells that '
                                       'u_engine.busy_delay$_DFF_PN0_ connects with; make the change as a functional ECO')


def test_new_register_feeding_nothing_copied(tmp_path):
    new = base_design()
    and_term(new)
    new_register(new, 'u_engine.tick_seen$_DFF_PN0_', 'clk_core', 'fe_tick', 'u_engine.tick_seen', 'core_reset_n')
    master, pins, place = new['u_engine.enabled$_DFF_PN0__D_sg13g2_or2_1_X']
    new['u_engine.enabled$_DFF_PN0__D_sg13g2_or2_1_X'] = (master, dict(pins, B='u_engine.tick_seen'), place)
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [BUSY])
    assert outcome.status == 1
    assert 'Traceback' not in outcome.message
    assert outcome.message.strip() == ('eco: new register u_engine.tick_seen$_DFF_PN0_ reaches no copied cone; '
                                       'list the registers it feeds')


# a new gate's input takes the layout's buffered copy of its signal where a pin of the copy lies nearer to
# the spare than any pin of the signal's own net, and keeps the own net otherwise
@pytest.mark.parametrize('place, taken', [((118, 14), True), ((10, 30), False)])
def test_input_takes_nearer_buffered_copy(tmp_path, place, taken):
    base = base_design()
    base['place_enabled_copy'] = ('sg13g2_buf_4', {'A': 'u_engine.enabled', 'X': 'u_engine.enabled_copy'}, (62, 7))
    base['place_enabled_load'] = ('sg13g2_inv_1', {'A': 'u_engine.enabled_copy', 'Y': 'u_engine.enabled_load'}, place)
    new = dict(base)
    and_term(new)
    outcome = run_spare_map(tmp_path, new, BASE_SPARES, [BUSY], base=base)
    assert outcome.status == 0, outcome.message

    pins = check_spare(outcome.edits, 'spare_engine_0_and2_1_0')
    inputs = sorted([pins['A'], pins['B']])
    moved = section(outcome.report, 'inputs moved to a buffered copy of their net nearer to the spare')
    if taken:
        assert inputs == ['u_engine.busy$_DFF_PN0__D', 'u_engine.enabled_copy']
        assert len(moved) == 1 and moved[0].startswith('B of spare_engine_0_and2_1_0: u_engine.enabled (')
        assert 'u_engine.enabled_copy' in outcome.nets and 'u_engine.enabled' not in outcome.nets
    else:
        assert inputs == ['u_engine.busy$_DFF_PN0__D', 'u_engine.enabled']
        assert moved == []
        assert 'u_engine.enabled_copy' not in outcome.nets
