"""Counts how an ECO changed the nets of a routed layout, from the DEF of its start and of its result.

usage: python3 eco/compare_routes.py START.def FINAL.def [--list FILE]
"""
import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_nets(path):
    """Each net's connections and routed segments, from the NETS section."""
    lines = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                current = text.split()[1]
                lines[current] = []
            if current is not None:
                lines[current].append(text)
    if not inside:
        raise ValueError(f'{path} has no NETS section')

    nets = {}
    for name, parts in lines.items():
        text = ' '.join(parts)
        head, _, routed = text.partition('+ ROUTED')
        connections = frozenset(CONNECTION.findall(head.split('+')[0]))
        segments = [segment.strip().rstrip(';').strip() for segment in routed.split('NEW')] if routed else []
        nets[name] = {
            'connections': connections,
            'segments': frozenset(segments),
            'untapered': frozenset(segment.replace(' TAPER', '') for segment in segments),
            'rule': 'NONDEFAULTRULE' in head,
        }
    return nets


def classify(start, final):
    """The kind of change of every net of the result, and the nets that the change removed."""
    kinds = {}
    for name, net in final.items():
        old = start.get(name)
        if old is None:
            kinds[name] = 'new'
        elif old['connections'] != net['connections']:
            kinds[name] = 'pins changed'
        elif old['segments'] == net['segments']:
            kinds[name] = 'unchanged'
        elif old['untapered'] == net['untapered']:
            kinds[name] = 'rerouted, TAPER marks only'
        elif net['rule']:
            kinds[name] = 'rerouted, wide-wire rule'
        else:
            kinds[name] = 'rerouted'
    removed = sorted(name for name in start if name not in final)
    return kinds, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--list', help='writes each changed net with its kind')
    args = parser.parse_args()

    kinds, removed = classify(read_nets(args.start), read_nets(args.final))
    order = ['unchanged', 'new', 'pins changed', 'rerouted', 'rerouted, wide-wire rule', 'rerouted, TAPER marks only']
    print(f'{len(kinds)} nets in {args.final}, {len(removed)} nets of {args.start} removed')
    for kind in order:
        print(f'{kind:30s} {sum(1 for value in kinds.values() if value == kind):8d}')
    if args.list:
        with open(args.list, 'w') as handle:
            for name in sorted(kinds):
                if kinds[name] != 'unchanged':
                    handle.write(f'{kinds[name]}\t{name}\n')
            for name in removed:
                handle.write(f'removed\t{name}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
