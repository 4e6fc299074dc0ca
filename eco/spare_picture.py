"""Writes a layout's spare cells, used and free, over its other cells in the form that flow/images_units.py
draws."""
import argparse
import os
import re

SPARE = re.compile(r'spare_\w+?_\d+_\w+_\d+(_tie)?$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('dump', help='eco/dump.tcl output of the layout')
    parser.add_argument('report', help="eco/spare_map.py's report of the change")
    parser.add_argument('units', help="images_units.txt of the layout, for the die and the SRAMs")
    parser.add_argument('out', help='folder for images_units.txt')
    parser.add_argument('--diodes', help="the stage's diode edits (diodes.tcl), whose spare diodes count as used")
    args = parser.parse_args()
    used = set()
    for line in open(args.report):
        fields = line.split()
        if fields and fields[0].startswith('spare_'):
            used.add(fields[0])
        elif len(fields) == 3 and fields[1].startswith('spare_'):
            used.add(fields[1])
    if not used:
        raise SystemExit('spares: the report names no spare cell')
    if args.diodes:
        used |= set(re.findall(r'eco_inst (spare_\w+)\]', open(args.diodes).read()))
    counts = {'other': 0, 'bus': 0, 'mapper': 0}
    lines = []
    for line in open(args.dump):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'inst' or fields[3] in ('CORE_SPACER', 'BLOCK') or fields[2].startswith('RM_'):
            continue
        name = fields[1]
        x, y, width, height = (int(value) for value in fields[4:8])
        if SPARE.match(name):
            unit = 'mapper' if re.sub(r'_tie$', '', name) in used else 'bus'
        else:
            unit = 'other'
        counts[unit] += 1
        lines.append((unit, f'cell {unit} {x} {y} {x + width} {y + height}\n'))
    missing = used - {fields.split('\t')[1] for fields in open(args.dump) if fields.startswith('inst\t')}
    if missing:
        raise SystemExit(f'spares: {len(missing)} used spares are not in the layout, {sorted(missing)[:3]}')
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'images_units.txt'), 'w') as handle:
        for line in open(args.units):
            if re.match(r'(die|sram) ', line):
                handle.write(line)
        for order in ('other', 'bus', 'mapper'):
            handle.writelines(text for unit, text in lines if unit == order)
        handle.write(f'unit other {counts["other"]} cells of the design\n')
        handle.write(f'unit bus {counts["bus"]} spare cells and ties, free\n')
        handle.write(f'unit mapper {counts["mapper"]} spare cells and ties, used by the change\n')
    print(counts)


if __name__ == '__main__':
    main()
