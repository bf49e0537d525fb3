#!/bin/sh
# Build and run the traversal unit tests with Icarus Verilog
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/unit/traverse"
mkdir -p "$out"
iverilog -g2012 -o "$out/traverse_tb.vvp" \
  "$here/traverse_tb.v" \
  "$root/rtl/cdu_traverse.v" \
  "$root/rtl/cdu_reduce.v" \
  "$root/rtl/cdu_result.v"
vvp -n "$out/traverse_tb.vvp" "$@"
