"""Adds to a metal-only change the held nets that the router reports against the changed ones."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="the router's violation report of the last round")
    parser.add_argument("changed", help="nets laid out again in the last round, one a line")
    parser.add_argument('neighbours', help='held nets laid out again so far, one a line; extended in place')
    args = parser.parse_args()
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    neighbours = [line.strip() for line in open(args.neighbours) if line.strip()]
    routed = changed | set(neighbours)
    added = []
    violations = 0
    for line in open(args.report):
        if not line.strip().startswith('srcs:'):
            continue
        violations += 1
        nets = [name.replace('\\', '') for name in re.findall(r'net:(\S+)', line)]
        if not any(net in routed for net in nets):
            continue
        for net in nets:
            if net not in routed and net not in added:
                added.append(net)
    if violations == 0:
        raise SystemExit('metal: the violation report lists no violation')
    if not added:
        raise SystemExit(f'metal: {violations} violations remain and none is against a held net')
    with open(args.neighbours, 'a') as handle:
        for net in added:
            handle.write(net + '\n')
    print(f'metal: {len(added)} held nets laid out again: {" ".join(added)}')


if __name__ == '__main__':
    main()
