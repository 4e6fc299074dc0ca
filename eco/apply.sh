#!/usr/bin/env bash
# usage: eco/apply.sh NAME
# Copies the frozen sources to build/eco/NAME/, applies eco/NAME/*.patch in order, generates the vectors
# from the patched model, and writes the copy's design.json with paths from the project's root.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
name=${1:?usage: eco/apply.sh NAME}
patches=(eco/"$name"/*.patch)
copy=build/eco/$name/source
[ -f "${patches[0]}" ] || { echo "ECO FAIL: no patches in eco/$name"; exit 1; }

# the copy is made again only when a source or a patch changes
stamp=$(cat "${patches[@]}" eco/apply.sh design.json $(git ls-files rtl model tb tests) | sha256sum | cut -c1-16)
if [ -f "$copy/.stamp" ] && [ "$(cat "$copy/.stamp")" = "$stamp" ]; then
  echo "eco: $copy is up to date"
  exit 0
fi
rm -rf "$copy"
mkdir -p "$copy"
git ls-files rtl model tb tests design.json | grep -v '^tests/cases/vectors/' | while read -r file; do
  mkdir -p "$copy/$(dirname "$file")"
  cp "$file" "$copy/$file"
done
for patch in "${patches[@]}"; do
  echo "eco: applying $patch"
  patch -d "$copy" -p1 --no-backup-if-mismatch --quiet < "$patch"
done

# vectors from the patched model
mkdir -p "$copy/tests/cases/vectors"
python3 "$copy/tests/cases/gen_vectors.py" --jobs "${ECO_JOBS:-8}"

python3 - "$copy" << 'PYTHON'
import json
import sys

copy = sys.argv[1]
design = json.load(open(f'{copy}/design.json'))
design['files'] = [f'{copy}/{path}' for path in design['files']]
design['bench']['files'] = [f'{copy}/{path}' for path in design['bench']['files']]
design['bench']['data'] = [f'{copy}/{path}' for path in design['bench']['data']]
design['bench']['plusargs'] = [f'{args} +vectors={copy}/tests/cases/vectors' for args in design['bench']['plusargs']]
design['model'] = f'{copy}/{design["model"]}'
json.dump(design, open(f'{copy}/design.json', 'w'), indent=2)
open(f'{copy}/design.json', 'a').write('\n')
PYTHON
echo "$stamp" > "$copy/.stamp"
echo "eco: $copy ready"
