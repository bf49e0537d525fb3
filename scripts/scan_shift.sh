#!/bin/sh
# Scan shift on a gate-level netlist in Icarus. Usage: scripts/scan_shift.sh NETLIST CHAIN_CSV [OUT], from the project's root.
set -e

netlist=$1
csv=$2
out=${3:-build/scan_shift}
if [ ! -f "$netlist" ] || [ ! -f "$csv" ]; then
  echo "scan_shift: netlist '$netlist' or chain description '$csv' not found"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
mkdir -p "$out"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Clock-to-Q delay
# The kit's models switch Q in zero time. Behind a clock tree a flop whose
# clock passes more buffers than its neighbour's then takes the neighbour's
# new bit, so a run-time copy of the models gives Q and Q_N 100 ps.
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/sg13g2_stdcell_q_delay.v" || true)
if [ "$delayed" -eq 0 ]; then
  echo "scan_shift: no flop model in $cells/sg13g2_stdcell.v took the Q delay"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Chain lengths
# Lockup latches add no shift cycle, so a chain's length is its flop count.
lengths=$(awk -F, 'NR > 1 && $4 !~ /^sg13g2_dll/ { count[$1]++ }
  END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' "$csv")
echo "scan_shift: $lengths"

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$out/sg13g2_stdcell_q_delay.v" -l "$cells/sg13g2_udp.v" \
  "$netlist" tb/scan_shift_tb.sv > "$out/iverilog.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/iverilog.log" | head -20
  echo "SCAN SHIFT FAIL"
  exit 1
}
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

start=$(date +%s)
vvp -n "$out/scan_shift.vvp" +seed=${SEED:-1} $lengths > "$out/scan_shift.log" 2>&1 || true
grep -E '^(chain|ERROR|SCAN SHIFT|[0-9]+ shift cycles)' "$out/scan_shift.log" || true
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log"
