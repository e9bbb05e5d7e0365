#!/usr/bin/env bash
# ------------------------------------------------------------------------
# xcheck.sh    Four-state check of outputs through reset and traffic
# ------------------------------------------------------------------------
#
# scripts/xcheck.sh               the unit's RTL with the macro models
# scripts/xcheck.sh --bad         the stand-in of tests/cases, which must fail
# scripts/xcheck.sh --lost-reset  the RTL with the spare's reset lost, which must fail

set -u
cd "$(dirname "$0")/.."

mode=${1:-}
case "$mode" in
  "")           work=build/tb/xcheck ;;
  --bad)        work=build/tb/xcheck_bad ;;
  --lost-reset) work=build/tb/xcheck_lost_reset ;;
  *)            echo "XCHECK FAIL: unknown option $mode"; exit 1 ;;
esac
mkdir -p "$work"
rm -f "$work/xcheck.vvp" "$work/iverilog.log" "$work/vvp.log"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

if [ "$mode" = "--bad" ]; then
  sources=(tests/cases/xcheck_bad_unit.sv)
elif [ -f design.json ]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  sources=(rtl/*.sv)
fi

# ------------------------------------------------------------------------
# Copy with the spare's reset lost
# ------------------------------------------------------------------------

# The spare refill of each tracker bank loses its reset term, so the spare
# is never loaded. The copy must differ from the RTL in that line alone, or
# the run stops before it can pass by accident.
if [ "$mode" = "--lost-reset" ]; then
  rm -rf "$work/rtl"
  for file in "${sources[@]}"; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$file" "$work/$file" || { echo "XCHECK FAIL: $file missing"; exit 1; }
  done
  mapfile -t sources < <(printf "$work/%s\n" "${sources[@]}")

  tracker=$work/rtl/liq_tracker.sv
  good='assign spare_refill = rst | (cand_valid_q & (spare_valid_q == alloc_now));'
  lost='assign spare_refill = rst & (cand_valid_q & (spare_valid_q == alloc_now));'
  if [ ! -f "$tracker" ] || [ "$(grep -cF "$good" "$tracker")" -ne 1 ]; then
    echo "XCHECK FAIL: the spare refill line of rtl/liq_tracker.sv is not found once"
    exit 1
  fi
  sed -i 's/assign spare_refill = rst | (cand_valid_q/assign spare_refill = rst \& (cand_valid_q/' "$tracker"
  if [ "$(grep -cF "$lost" "$tracker")" -ne 1 ] || [ "$(diff rtl/liq_tracker.sv "$tracker" | grep -c '^[<>]')" -ne 2 ]; then
    echo "XCHECK FAIL: the spare refill line of rtl/liq_tracker.sv was not changed"
    exit 1
  fi
fi

# Models may already be in the design's list.
mapfile -t sources < <(printf '%s\n' "${sources[@]}" tb/models/*.sv | awk '!seen[$0]++')

for file in "${sources[@]}" tb/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: $file missing"
    exit 1
  fi
done

# ------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "${sources[@]}" tb/xcheck_tb.sv > "$work/iverilog.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/iverilog.log" | head -20
  echo "XCHECK FAIL: iverilog did not compile the sources"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/vvp.log" 2>&1
status=$?
grep "^XCHECK" "$work/vvp.log"

if [ $status -ne 0 ] || grep -q "^XCHECK FAIL" "$work/vvp.log" || ! grep -q "^XCHECK PASS" "$work/vvp.log"; then
  echo "XCHECK FAIL: see $work/vvp.log"
  exit 1
fi
exit 0
