"""Writes the [frozen] exceptions of an ECO's sign-off configuration from the cone copy's list, or checks them."""
import argparse
import re
import sys

BEGIN = '# begin of the cells listed by eco/frozen_except.py'
END = '# end of the cells listed by eco/frozen_except.py'


def block(listing):
    removed = []
    sinks = []
    for line in open(listing):
        kind, name = line.split(maxsplit=1)
        (removed if kind == 'removed' else sinks).append(name.strip())
    lines = [BEGIN, 'except = [',
             '  # gates of the old cones left without loads by the cone copy, swept']
    lines += [f'  "{name}",' for name in removed]
    lines += ['  # new registers, each on an existing clock leaf net']
    lines += [f'  "{name}",' for name in sinks]
    lines += [']', END]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('listing')
    parser.add_argument('config')
    parser.add_argument('--write', action='store_true')
    args = parser.parse_args()
    text = open(args.config).read()
    match = re.search(re.escape(BEGIN) + '.*?' + re.escape(END), text, re.S)
    if match is None:
        sys.exit(f'{args.config} has no block of listed cells')
    wanted = block(args.listing)
    if args.write:
        open(args.config, 'w').write(text[:match.start()] + wanted + text[match.end():])
    elif match.group(0) != wanted:
        sys.exit(f'the [frozen] exceptions of {args.config} differ from {args.listing}; '
                 f'run python3 eco/frozen_except.py {args.listing} {args.config} --write')


if __name__ == '__main__':
    main()
