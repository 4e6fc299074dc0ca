"""Checks that a metal-only change's sign-off configuration excepts exactly the changed nets that lose wiring
on Metal5."""
import sys
import tomllib

upper = sorted(line.strip() for line in open(sys.argv[1]) if line.strip())
listed = sorted(tomllib.load(open(sys.argv[2], 'rb'))['frozen'].get('except', []))
print('eco: changed nets with wiring on Metal5:', ' '.join(upper) or 'none')
if upper != listed:
    sys.exit(f'eco: the [frozen] exceptions of {sys.argv[2]} are {listed}, not {upper}')
