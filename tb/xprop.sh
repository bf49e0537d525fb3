#!/bin/sh
# Four-state reset check in Icarus. Usage: tb/xprop.sh [RTL folder], from the project's root.
set -e

rtl=${1:-rtl}
out=build/xprop
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")

iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_tb \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" \
  $files tb/xprop_tb.v 2> "$out/iverilog.log" || { grep -v "sorry: ifnone" "$out/iverilog.log"; exit 1; }

vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"

# A failed assertion counts as well as an unknown output.
if grep -q "^ERROR" "$out/xprop.log"; then
  exit 1
fi
grep -q "^XPROP PASS" "$out/xprop.log"
