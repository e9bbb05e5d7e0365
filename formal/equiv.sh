#!/usr/bin/env bash
# ------------------------------------------------------------------------
# equiv.sh    Tracker row-state reads against the frozen RTL
# ------------------------------------------------------------------------

# Proves the full-size tracker equal, register for register, to the one
# of commit b6e407d, whose row-state reads were flat OR reductions over
# all rows. The registers match by name, so equiv_simple proves every
# next-state and output function. --bad proves a copy in which one group
# reads the wrong state, which must fail.

set -u
cd "$(dirname "$0")/.."

gold_commit=b6e407d
work=$(realpath .)/build/formal_equiv
mkdir -p "$work"

for tool in yosys git python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "EQUIV FAIL: $tool not found"
    exit 1
  fi
done

if ! git show "$gold_commit:rtl/liq_tracker.sv" > "$work/gold_tracker.sv"; then
  echo "EQUIV FAIL: commit $gold_commit not in this checkout's history"
  exit 1
fi

gate=$(realpath rtl/liq_tracker.sv)
label=tracker
if [ "${1:-}" = "--bad" ]; then
  gate=$work/bad_tracker.sv
  label=broken
  python3 - "$gate" <<'PYTHON' || { echo "EQUIV FAIL: the broken copy no longer matches rtl/liq_tracker.sv"; exit 1; }
import sys
source = open("rtl/liq_tracker.sv").read()
old = "assign grp_sel_busy[g]   = |(access_onehot_q[g*GROUP +: GROUP] & busy_state[g*GROUP +: GROUP]);"
new = "assign grp_sel_busy[g]   = |(access_onehot_q[g*GROUP +: GROUP] & unsent_state[g*GROUP +: GROUP]);"
if source.count(old) != 1:
    sys.exit(1)
open(sys.argv[1], "w").write(source.replace(old, new))
PYTHON
fi

support="rtl/liq_clock_gate.sv rtl/liq_sram_1p_128x64.sv rtl/liq_sram_1p_256x64.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_128x64.sv"

# The clock gates' latches become flops, the same in both designs.
read_design() {
  cat <<YOSYS
read_slang $1 $support --top liq_tracker
hierarchy -top liq_tracker
proc; flatten; memory -nomap; async2sync; opt_clean
rename -top $2
design -stash $2
YOSYS
}

{
  read_design "$work/gold_tracker.sv" gold
  read_design "$gate" gate
  cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
YOSYS
} > "$work/$label.ys"

log=$work/$label.log
timeout 3600 yosys -q -l "$log" "$work/$label.ys" > /dev/null 2>&1
status=$?
summary=$(grep "Of those cells\|unproven \$equiv cells" "$log" | tail -1 | sed 's/^ *//')
if [ $status -eq 0 ] && grep -q "0 are unproven" <<< "$summary"; then
  echo "EQUIV PASS $label against $gold_commit: $summary"
  exit 0
fi
echo "EQUIV FAIL $label against $gold_commit (exit $status): ${summary:-no equiv_status line} (see $log)"
exit 1
