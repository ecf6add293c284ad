#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_eb.sh  Elastic buffer unit runs at depths 8, 12 and 24
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

OUT=build/bench/unit
mkdir -p "$OUT"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "EB FAIL: iverilog and vvp are needed"
  echo "0 passed, 3 failed"
  exit 1
fi

passed=0
failed=0
for depth in 8 12 24; do
  log="$OUT/eb_$depth.log"
  if iverilog -g2012 -P "csirx_eb_tb.DEPTH=$depth" -o "$OUT/eb_$depth.vvp" \
       tests/unit/csirx_eb_tb.sv rtl/csirx_sync.sv rtl/csirx_elastic_buffer.sv >"$log" 2>&1 &&
     vvp -n "$OUT/eb_$depth.vvp" >>"$log" 2>&1 &&
     grep -q "^EB PASS depth $depth:" "$log" && ! grep -q "EB FAIL" "$log"; then
    grep "^EB PASS" "$log"
    passed=$((passed + 1))
  else
    grep "EB FAIL" "$log" || tail -5 "$log"
    echo "EB FAIL depth $depth: see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
