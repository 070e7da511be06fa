#!/bin/sh
# Copies the RTL with one line of one file rewritten, for a campaign that must fail on the copy.
# Usage: make_copy.sh SOURCE_RTL OUTPUT_RTL FILE PATTERN REPLACEMENT (PATTERN a fixed string)
set -e
source=$1
output=$2
file=$3
pattern=$4
replacement=$5

rm -rf "$output"
mkdir -p "$output"
cp -r "$source"/. "$output"/

count=$(grep -cF -- "$pattern" "$source/$file" || true)
[ "$count" = 1 ] || { echo "make_copy: '$pattern' found $count times in $file, expected once"; exit 1; }
PATTERN=$pattern REPLACEMENT=$replacement perl -pi -e 's/\Q$ENV{PATTERN}\E/$ENV{REPLACEMENT}/' "$output/$file"
grep -qF -- "$replacement" "$output/$file" || { echo "make_copy: $file not rewritten"; exit 1; }
touch "$output"/*/*.sv
echo "make_copy: $file: $replacement"
