"""Gives each net that a metal-only change leaves over an antenna ratio the nearest free spare diode, as
OpenROAD Tcl appended to the change's diode edits."""
import argparse
import re

SHARE = 20.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='check_antennas report of the last round')
    parser.add_argument('dump', help='eco/dump.tcl output of the start database')
    parser.add_argument('edits', help="the change's edits, whose spares are taken")
    parser.add_argument('diodes', help='diode edits so far; extended in place')
    args = parser.parse_args()

    places = {}
    masters = {}
    dbu = 1000
    for line in open(args.dump):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'dbu':
            dbu = int(fields[1])
        elif fields[0] == 'inst':
            name = fields[1].replace('\\', '')
            masters[name] = fields[2]
            places[name] = (int(fields[4]) + int(fields[6]) / 2, int(fields[5]) + int(fields[7]) / 2)
    taken = set(re.findall(r'eco_inst \{?(spare_\w+)', open(args.edits).read() + open(args.diodes).read()))
    free = [name for name, master in masters.items()
            if master == 'sg13g2_antennanp' and name.startswith('spare_') and name not in taken]

    violations = {}
    net = None
    pin = None
    for line in open(args.report):
        match = re.match(r'\s*Net:\s+(\S+)', line)
        if match:
            net = match.group(1).replace('\\', '')
            continue
        match = re.match(r'\s*Pin:\s+(\S+)/(\S+)', line)
        if match:
            pin = match.group(1).replace('\\', '')
            continue
        # the report gives every gate of a violating net; only the gates with a violated ratio take a diode
        if 'VIOLATED' in line and net is not None and pin is not None:
            violations.setdefault(net, set()).add(pin)
    if not violations:
        raise SystemExit('metal: the antenna report names no net')

    # one diode for each violating gate, the free one nearest to that gate, since a diode protects a gate
    # only through the layers that join them; gates of one net within SHARE um of a chosen diode share it
    lines = []
    for net, pins in sorted(violations.items()):
        chosen = []
        for pin in sorted(pins):
            if pin not in places:
                raise SystemExit(f'metal: {pin} of {net} is not in the start database')
            x, y = places[pin]
            near = [name for name in chosen
                    if abs(places[name][0] - x) + abs(places[name][1] - y) <= SHARE * dbu]
            if near:
                print(f'metal: {pin} on {net} shares {near[0]}')
                continue
            if not free:
                raise SystemExit(f'metal: no spare diode left for {pin} on {net}; make the change as a functional ECO')
            diode = min(free, key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
            free.remove(diode)
            chosen.append(diode)
            reference = net.replace('[', '\\[').replace(']', '\\]')
            # the diode's tie net keeps its tie cell alone and loses its wire, as for a used spare
            lines += [f'set diode [eco_inst {diode}]',
                      'set low [[$diode findITerm A] getNet]',
                      '$diode setDoNotTouch 0',
                      f'eco_connect $diode A [eco_net {{{reference}}}]',
                      'if {[$low getWire] ne "NULL"} { odb::dbWire_destroy [$low getWire] }',
                      'lappend ::eco_emptied [$low getName]',
                      '$diode setDoNotTouch 1',
                      f'lappend ::eco_diodes {{{diode} {net}}}']
            distance = (abs(places[diode][0] - x) + abs(places[diode][1] - y)) / dbu
            print(f'metal: {diode} on {net}, {distance:.1f} um from {pin}')
    with open(args.diodes, 'a') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
