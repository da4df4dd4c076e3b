#!/bin/bash
# usage: scripts/handoff_manifest.sh HANDOFF LEVEL ...
# writes HANDOFF/MANIFEST, one row for each hand-off file and check report
set -eu
handoff=$1
shift

# the commit that the build was made from: make signoff names it before a recording run rewrites the
# figures file; alone, the checkout as it stands
if [ -n "${SOURCE_COMMIT:-}" ]; then
  commit=$SOURCE_COMMIT
else
  commit=$(git rev-parse HEAD)
  if [ -n "$(git status --porcelain)" ]; then
    commit=$commit-dirty
  fi
fi

manifest=$handoff/MANIFEST
echo "file,level,kind,corner,mode,bytes,sha256,commit" > "$manifest.partial"
count=0
for level in "$@"; do
  for file in "$handoff/$level"/*; do
    name=$(basename "$file")
    corner=-
    mode=-
    case $name in
      *_slow.*) corner=slow ;;
      *_typ.*) corner=typ ;;
      *_fast.*) corner=fast ;;
    esac
    case $name in
      *_func_*) mode=func ;;
      *_shift_*) mode=shift ;;
    esac
    case $name in
      *_no_*.gds) kind="layout without partitions" ;;
      *.gds) kind=layout ;;
      *.lef) kind=abstract ;;
      *.lib) kind="timing view" ;;
      *_power.v) kind="netlist with supplies" ;;
      *.v) kind=netlist ;;
      *.spef) kind=parasitics ;;
      *.sdc) kind=constraints ;;
      *) echo "unknown hand-off file $file" >&2; exit 1 ;;
    esac
    echo "$level/$name,$level,$kind,$corner,$mode,$(stat -c %s "$file"),$(sha256sum "$file" | cut -d ' ' -f 1),$commit" \
      >> "$manifest.partial"
    count=$((count + 1))
  done
done
for file in "$handoff"/checks/*.txt; do
  echo "checks/$(basename "$file"),-,report,-,-,$(stat -c %s "$file"),$(sha256sum "$file" | cut -d ' ' -f 1),$commit" \
    >> "$manifest.partial"
done
mv "$manifest.partial" "$manifest"
cut -d , -f 1-6 "$manifest" | column -t -s ,
echo "manifest: $count hand-off files at commit $commit"
