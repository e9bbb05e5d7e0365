#!/usr/bin/env bash
# ------------------------------------------------------------------------
# run.sh    Tracker allocation proof and its negative cases
# ------------------------------------------------------------------------

set -u
cd "$(dirname "$0")"

work=$(realpath ..)/build/formal
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL: $tool not found"
    exit 1
  fi
done

status=0

# ------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------

# Each copy must differ from the RTL, or the edit no longer applies.
break_copy() {
  local name=$1 from=$2 to=$3
  local copy=$work/broken_$name.sv
  python3 - "$from" "$to" "$copy" <<'PYTHON'
import sys
source = open("../rtl/liq_tracker.sv").read()
if source.count(sys.argv[1]) != 1:
    sys.exit(1)
open(sys.argv[3], "w").write(source.replace(sys.argv[1], sys.argv[2]))
PYTHON
}

# spare: the first stage no longer masks the spare
# offer: a group keeps offering the row just taken
# refill: an empty candidate waits for an allocation to refill
# heavier: a shared allocation goes to the fuller write buffer
# shared: a shared fit no longer counts the reservations against bank 1
break_copy spare   "free_vec & ~cand_onehot_q & ~spare_onehot;" "free_vec & ~cand_onehot_q;" || status=1
break_copy offer   "pick_taken[group] ? lowest_other : lowest;" "lowest;"                    || status=1
break_copy refill  "rst | ~cand_valid_q | (alloc_now" "rst | (alloc_now"                     || status=1
break_copy heavier "(wb_next[BANKS-1] < wb_next[0])" "(wb_next[BANKS-1] > wb_next[0])"       || status=1
break_copy shared  "& (5'(aged_free[BANKS-1]) >= need);" ";"                                 || status=1
if [ $status -ne 0 ]; then
  echo "FORMAL FAIL: a broken copy no longer matches rtl/liq_tracker.sv"
  exit 1
fi

# ------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------

# run NAME TASK RTL EXPECTED
run() {
  local name=$1 task=$2 rtl=$3 expected=$4
  local sby_file=$work/$name.sby
  sed "s#^liq_tracker.sv .*#liq_tracker.sv $rtl#" liq_tracker.sby > "$sby_file"
  sby -f -d "$work/$name" "$sby_file" "$task" > "$work/$name.log" 2>&1
  local result
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$name.log" | tail -1)
  grep -h "failed assertion\|Assert failed" "$work/$name.log" | sed 's/^/  /' | head -3
  if [ "$result" = "$expected" ]; then
    echo "FORMAL ok   $name: $result as expected"
  else
    echo "FORMAL FAIL $name: ${result:-no result}, expected $expected (see $work/$name.log)"
    status=1
  fi
}

rtl=$(realpath ../rtl/liq_tracker.sv)

run prove      prove      $rtl PASS
run hold       hold       $rtl PASS
run hold_bmc   hold_bmc   $rtl PASS
run bmc        bmc        $rtl PASS
run props      props      $rtl PASS
run gated      gated      $rtl PASS
run prove_late prove_late $rtl PASS
run hold_late  hold_late  $rtl PASS
run bmc_late   bmc_late   $rtl PASS
run props_late props_late $rtl PASS

for name in spare offer refill; do
  run broken_$name       bmc   $work/broken_$name.sv FAIL
  run broken_${name}_props props $work/broken_$name.sv FAIL
done

for name in heavier shared; do
  run broken_$name         bmc_late   $work/broken_$name.sv FAIL
  run broken_${name}_props props_late $work/broken_$name.sv FAIL
done

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
