#!/usr/bin/env bash
# ------------------------------------------------------------------------
# xcheck.sh    Four-state check of control outputs after reset
# ------------------------------------------------------------------------
#
# scripts/xcheck.sh          the unit's RTL with the macro models
# scripts/xcheck.sh --bad    the stand-in of tests/cases, which must fail

set -u
cd "$(dirname "$0")/.."

work=build/tb/xcheck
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

if [ "${1:-}" = "--bad" ]; then
  sources=(tests/cases/xcheck_bad_unit.sv)
elif [ -f design.json ]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  sources=(rtl/*.sv)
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
