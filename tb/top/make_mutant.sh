#!/bin/sh
# Copies the picture model with the rounding constant of the bilinear filter removed.
set -e
source="$1"
target="$2"
mkdir -p "$(dirname "$target")"
sed 's/(top \* 64 + (bottom - top) \* fy + 2048) >> 12/(top * 64 + (bottom - top) * fy + 0) >> 12/' "$source" > "$target"
if cmp -s "$source" "$target"; then
  echo "make_mutant: the bilinear rounding constant was not found in $source" >&2
  rm -f "$target"
  exit 1
fi
cp "$(dirname "$source")/picture.h" "$(dirname "$target")/picture.h"
diff "$source" "$target" || true
