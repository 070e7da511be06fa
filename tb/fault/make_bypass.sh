#!/bin/sh
# Copies the RTL with the voter of one hmd_tmr_reg instance bypassed: q is copy_a alone, so an upset
# of copy_a stands. Usage: make_bypass.sh SOURCE_RTL OUTPUT_RTL FILE INSTANCE
set -e
source=$1
output=$2
file=$3
instance=$4

rm -rf "$output"
mkdir -p "$output"
cp -r "$source"/. "$output"/

sed -e 's/^module hmd_tmr_reg /module hmd_tmr_bypass /' \
    -e 's/^  assign q    = .*/  assign q    = copy_a;/' \
    "$source/common/hmd_tmr_reg.sv" > "$output/common/hmd_tmr_bypass.sv"
grep -q "assign q    = copy_a;" "$output/common/hmd_tmr_bypass.sv" || { echo "make_bypass: voter not found"; exit 1; }

sed -i "s/\bhmd_tmr_reg\( #(.*)\)\? $instance (/hmd_tmr_bypass\1 $instance (/" "$output/$file"
grep -q "hmd_tmr_bypass.* $instance (" "$output/$file" || { echo "make_bypass: $instance not found in $file"; exit 1; }
echo "make_bypass: $file $instance voted by copy_a alone"
