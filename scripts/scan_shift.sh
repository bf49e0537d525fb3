#!/bin/sh
# Scan shift and capture on a gate-level netlist in Icarus.
# Usage: scripts/scan_shift.sh NETLIST CHAIN_CSV [OUT], from the project's root.
# With SCAN_FAULTS=FILE.vh (from scripts/scan_faults.tcl) and SCAN_CAPTURE set
# to a fault-free run's OUT/capture.txt, each fault is simulated on its own
# instead, and their tester lines go to OUT/tester.txt.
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

faults=""
if [ -n "$SCAN_FAULTS" ]; then
  if [ ! -f "$SCAN_FAULTS" ] || [ ! -f "$SCAN_CAPTURE" ]; then
    echo "scan_shift: fault list '$SCAN_FAULTS' or fault-free capture '$SCAN_CAPTURE' not found"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
  faults=$(sed -n 's/^localparam FAULT_COUNT = \([0-9]*\);/\1/p' "$SCAN_FAULTS")
  cp "$SCAN_FAULTS" "$out/scan_faults.vh"
fi

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL ${faults:+-DFAULTS} -I "$out" -I tb -o "$out/scan_shift.vvp" -s scan_shift_tb \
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
if [ -z "$faults" ]; then
  vvp -n "$out/scan_shift.vvp" +seed=${SEED:-1} $lengths +capture_dump="$out/capture.txt" > "$out/scan_shift.log" 2>&1 || true
  grep -E '^(chain|ERROR|SCAN SHIFT|[0-9]+ shift cycles)' "$out/scan_shift.log" || true
  echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
  grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log"
  exit
fi

# Faults
# One die per fault, three at a time. A run that does not reach its end
# fails the script; whether its tester lines locate the fault is judged later.
fault=1
while [ "$fault" -le "$faults" ]; do
  nice -n 10 vvp -n "$out/scan_shift.vvp" +seed=${SEED:-1} $lengths +fault=$fault \
    +capture_expect="$SCAN_CAPTURE" > "$out/fault_$fault.log" 2>&1 &
  if [ $((fault % 3)) -eq 0 ]; then
    wait
  fi
  fault=$((fault + 1))
done
wait
echo "scan_shift: $faults faults simulated in $(( $(date +%s) - start )) s"
: > "$out/tester.txt"
fault=1
status=0
while [ "$fault" -le "$faults" ]; do
  log="$out/fault_$fault.log"
  echo "die fault$fault" >> "$out/tester.txt"
  sed -n 's/^TESTER //p' "$log" >> "$out/tester.txt"
  echo "fault $fault: $(grep -c '^TESTER ' "$log") tester lines, $(grep -E '^SCAN SHIFT' "$log" || echo 'no end')"
  grep -q '^SCAN SHIFT' "$log" || status=1
  fault=$((fault + 1))
done
exit $status
