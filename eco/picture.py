"""Writes the cells of an ECO layout, new, removed and unchanged, in the form that flow/images_units.py draws."""
import argparse
import os
import re


def cells(path):
    found = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'inst' and fields[3] not in ('CORE_SPACER', 'BLOCK') and not fields[2].startswith('RM_'):
            x, y, width, height = (int(value) for value in fields[4:8])
            found[fields[1]] = (fields[2], x, y, x + width, y + height)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='eco/dump.tcl output of the start database')
    parser.add_argument('final', help='eco/dump.tcl output of the ECO database')
    parser.add_argument('units', help="images_units.txt of the ECO database, for the die and the SRAMs")
    parser.add_argument('out', help='folder for images_units.txt')
    args = parser.parse_args()
    start = cells(args.start)
    final = cells(args.final)
    if not start or not final:
        raise SystemExit('eco: a dump holds no cells')
    os.makedirs(args.out, exist_ok=True)
    counts = {'other': 0, 'mapper': 0, 'engine': 0}
    with open(os.path.join(args.out, 'images_units.txt'), 'w') as handle:
        for line in open(args.units):
            if re.match(r'(die|sram) ', line):
                handle.write(line)
        for name, (master, *box) in final.items():
            unit = 'other' if name in start else 'mapper'
            counts[unit] += 1
            handle.write(f'cell {unit} {" ".join(str(value) for value in box)}\n')
        for name, (master, *box) in start.items():
            if name not in final:
                counts['engine'] += 1
                handle.write(f'cell engine {" ".join(str(value) for value in box)}\n')
        handle.write(f'unit other {counts["other"]} cells of the start\n')
        handle.write(f'unit engine {counts["engine"]} cells removed\n')
        handle.write(f'unit mapper {counts["mapper"]} cells added\n')
    print(counts)


if __name__ == '__main__':
    main()
