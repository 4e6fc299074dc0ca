#!/usr/bin/env bash
# usage: eco/apply.sh NAME
# Copies the frozen sources to build/eco/NAME/, applies eco/NAME/*.patch in order, generates the vectors
# from the patched model, and writes the copy's design.json with paths from the project's root.
# eco/NAME/requires names patch sets applied first, in order.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
name=${1:?usage: eco/apply.sh NAME}
copy=build/eco/$name/source
# a set without patches of its own gathers the sets that it requires
[ -f "$(echo eco/"$name"/*.patch | cut -d' ' -f1)" ] || [ -s "eco/$name/requires" ] \
  || { echo "ECO FAIL: no patches and no required sets in eco/$name"; exit 1; }
patches=()
if [ -f "eco/$name/requires" ]; then
  for required in $(cat "eco/$name/requires"); do
    [ -f "$(echo eco/"$required"/*.patch | cut -d' ' -f1)" ] || { echo "ECO FAIL: no patches in eco/$required"; exit 1; }
    patches+=(eco/"$required"/*.patch)
  done
fi
if [ -f "$(echo eco/"$name"/*.patch | cut -d' ' -f1)" ]; then
  patches+=(eco/"$name"/*.patch)
fi

# the copy is made again only when a source or a patch changes
stamp=$(cat "${patches[@]}" $(ls eco/"$name"/requires 2>/dev/null) eco/apply.sh design.json $(git ls-files rtl model tb tests) | sha256sum | cut -c1-16)
if [ -f "$copy/.stamp" ] && [ "$(cat "$copy/.stamp")" = "$stamp" ]; then
  echo "eco: $copy is up to date"
  exit 0
fi
# the copy is built beside the old one, and only files whose content changed are replaced, so that the flow,
# which judges its stages by file dates, redoes only what a change reaches
work=$copy.new
rm -rf "$work"
mkdir -p "$work"
git ls-files rtl model tb tests design.json | grep -v '^tests/cases/vectors/' | while read -r file; do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
done
for patch in "${patches[@]}"; do
  echo "eco: applying $patch"
  patch -d "$work" -p1 --no-backup-if-mismatch --quiet < "$patch"
done

# vectors from the patched model
mkdir -p "$work/tests/cases/vectors"
python3 "$work/tests/cases/gen_vectors.py" --jobs "${ECO_JOBS:-8}"

python3 - "$copy" "$work" << 'PYTHON'
import json
import sys

copy, work = sys.argv[1:]
design = json.load(open(f'{work}/design.json'))
design['files'] = [f'{copy}/{path}' for path in design['files']]
design['bench']['files'] = [f'{copy}/{path}' for path in design['bench']['files']]
design['bench']['data'] = [f'{copy}/{path}' for path in design['bench']['data']]
design['bench']['plusargs'] = [f'{args} +vectors={copy}/tests/cases/vectors' for args in design['bench']['plusargs']]
design['model'] = f'{copy}/{design["model"]}'
json.dump(design, open(f'{work}/design.json', 'w'), indent=2)
open(f'{work}/design.json', 'a').write('\n')
PYTHON
mkdir -p "$copy"
rm -f "$copy/.stamp"
rsync -rc --delete "$work/" "$copy/"
rm -rf "$work"
echo "$stamp" > "$copy/.stamp"
echo "eco: $copy ready"
