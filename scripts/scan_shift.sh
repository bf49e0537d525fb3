#!/bin/sh
# Scan shift and capture on a gate-level netlist in Icarus.
# Usage: scripts/scan_shift.sh NETLIST CHAIN_CSV [OUT], from the project's root.
# With SCAN_FAULTS=FILE.vh and SCAN_MASK=FILE (from scripts/scan_faults.tcl)
# and SCAN_CAPTURE set to a fault-free run's OUT/capture.txt, each fault is
# simulated on its own instead, in Verilator with SCAN_PATTERNS random capture
# patterns, and their tester lines go to OUT/tester.txt. SCAN_CARE names the
# care bits of those patterns (scripts/stack_patterns.py). SCAN_PLUSARGS adds
# plusargs to the Icarus run, such as a shorter +scan_en_lead for the bench's
# lead check.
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

# Chain lengths
# Lockup latches add no shift cycle, so a chain's length is its flop count.
lengths=$(awk -F, 'NR > 1 && $4 !~ /^sg13g2_dll/ { count[$1]++ }
  END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' "$csv")
echo "scan_shift: $lengths"

fault_runs() {
  patterns=${SCAN_PATTERNS:-0}
  for file in "$SCAN_FAULTS" "$SCAN_MASK" "$SCAN_CAPTURE"; do
    if [ ! -f "$file" ]; then
      echo "scan_shift: fault list, mask or fault-free capture '$file' not found"
      echo "SCAN SHIFT FAIL"
      exit 1
    fi
  done
  care=""
  if [ -n "$SCAN_CARE" ]; then
    if [ ! -f "$SCAN_CARE" ]; then
      echo "scan_shift: care bits '$SCAN_CARE' not found"
      echo "SCAN SHIFT FAIL"
      exit 1
    fi
    care="+care=$SCAN_CARE"
  fi
  faults=$(sed -n 's/^localparam FAULT_COUNT = \([0-9]*\);/\1/p' "$SCAN_FAULTS")
  cp "$SCAN_FAULTS" "$out/scan_faults.vh"

  # Build
  # Icarus takes about 80 ms a clock on this netlist, so the random capture
  # patterns run in Verilator, with the cell models of the BIST bench.
  sh scripts/verilator_build.sh "$out" scan_shift_tb "$netlist" tb/scan_shift_tb.sv -DFAULTS || {
    echo "SCAN SHIFT FAIL"
    exit 1
  }

  # Fault-free run
  # Its unload of pattern 0 must match the Icarus run's at every bit that
  # Icarus knows, since both simulate the same netlist from a reset.
  start=$(date +%s)
  "$out/obj/scan_shift_tb" +seed=${SEED:-1} $lengths +patterns=$patterns $care +capture_dump="$out/expected.txt" \
    > "$out/fault_free.log" 2>&1 || true
  if ! grep -q '^SCAN SHIFT PASS' "$out/fault_free.log"; then
    grep -E '^(chain|ERROR)' "$out/fault_free.log"
    echo "scan_shift: the fault-free run in Verilator failed"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
  differ=$(awk 'NR == FNR { if (NF == 3 && $1 == 0) icarus[$2] = $3; next }
    $1 == 0 && ($2 in icarus) { seen++; a = icarus[$2]; b = $3
      if (length(a) != length(b)) { bad++; next }
      for (i = 1; i <= length(a); i++) { c = substr(a, i, 1); if (c != "x" && c != substr(b, i, 1)) bad++ } }
    END { if (seen != 8) print "chains compared: " seen + 0; else print bad + 0 }' "$SCAN_CAPTURE" "$out/expected.txt")
  if [ "$differ" != 0 ]; then
    echo "scan_shift: Verilator's reset capture differs from Icarus's ($differ)"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
  echo "scan_shift: fault-free run of $patterns patterns in $(( $(date +%s) - start )) s, reset capture as in Icarus"

  # Faults
  # One die per fault, three at a time. A run that does not reach its end
  # fails the script; whether its tester lines locate the fault is judged later.
  start=$(date +%s)
  seq 1 "$faults" | xargs -P 3 -I FAULT sh -c "nice -n 10 '$out/obj/scan_shift_tb' +seed=${SEED:-1} $lengths \
    +fault=FAULT +patterns=$patterns $care +diagnose_patterns=${SCAN_DIAGNOSE_PATTERNS:-$patterns} \
    +capture_expect='$out/expected.txt' +capture_mask='$SCAN_MASK' > '$out/fault_FAULT.log' 2>&1" || true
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
  return $status
}

if [ -n "$SCAN_FAULTS" ]; then
  fault_runs
  exit
fi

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

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -I "$out" -I tb -o "$out/scan_shift.vvp" -s scan_shift_tb \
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
vvp -n "$out/scan_shift.vvp" +seed=${SEED:-1} $lengths +capture_dump="$out/capture.txt" $SCAN_PLUSARGS > "$out/scan_shift.log" 2>&1 || true
grep -E '^(chain|ERROR|SCAN SHIFT|[0-9]+ shift cycles)' "$out/scan_shift.log" || true
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log"
