#!/usr/bin/env bash
# ------------------------------------------------------------------------
# scan_shift.sh    Scan shift simulation through every chain
# ------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

work=${SCAN_SHIFT_WORK:-build/tb/scan_shift}
odb=build/flow/results/asap7/naseberry_liq/base/6_final.odb
kit=build/kit/asap7/lib/NLDM
bad_chain=7
build_jobs=${SCAN_SHIFT_JOBS:-8}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

bad=0
netlist=""
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -*)    fail "unknown option $argument" ;;
    *)     netlist=$argument ;;
  esac
done

mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in python3 yosys verilator make g++; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  [ -f "$odb" ] || fail "$odb missing"
  netlist=$work/netlist.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/openroad.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/openroad.log"
fi
[ -s "$netlist" ] || fail "netlist $netlist missing or empty"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# ------------------------------------------------------------------------
# Negative case
# ------------------------------------------------------------------------

# The broken copy is checked by a second run of this script, which must
# fail on the broken chain and on no other.
if [ $bad -eq 1 ]; then
  python3 - break "$netlist" "$work/broken.v" "$bad_chain" <<'PYTHON' || fail "could not break chain $bad_chain"
import re, sys

_, source, target, chain = sys.argv[1:]
chain = int(chain)
text = open(source).read()

# Walk back from the chain output through buffers to the middle flop
instances = {}
drivers = {}
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    kind, name, body = match.groups()
    pins = dict((pin, net.strip()) for pin, net in
                re.findall(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)', body))
    instances[name] = (kind, pins, match.span(3))
    for pin in ('Y', 'QN'):
        if pin in pins:
            drivers[pins[pin]] = name
aliases = dict(re.findall(r'^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;', text, re.M))

net = aliases.get('scan_out[%d]' % chain, 'scan_out[%d]' % chain)
flops = []
while net in drivers:
    kind, pins, _ = instances[drivers[net]]
    if kind.startswith('SDFH'):
        flops.append(drivers[net])
        net = pins['SI']
    elif kind.startswith(('BUF', 'INV', 'HB')):
        net = pins['A']
    else:
        break
candidates = [name for name in flops[len(flops) // 2:] if instances[name][1].get('D')]
if len(flops) < 4 or not candidates:
    sys.exit('chain %d has too few flops to break' % chain)

name = candidates[0]
kind, pins, (start, end) = instances[name]
body = re.sub(r'\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)', lambda _: '.SI(%s )' % pins['D'], text[start:end])
open(target, 'w').write(text[:start] + body + text[end:])
print('chain %d broken at %s (flop %d of %d): SI moved from %s to D net %s'
      % (chain, name, len(flops) - flops.index(name), len(flops), pins['SI'], pins['D']))
PYTHON

  status=0
  SCAN_SHIFT_WORK=$work/broken "$0" "$work/broken.v" > "$work/broken.log" 2>&1 || status=$?
  grep -E '^(trace .*FAIL|chain|SCAN)' "$work/broken.log" || true

  [ $status -ne 0 ] || fail "the broken netlist passed"
  lines=$(grep -cE '^chain +[0-9]+ ' "$work/broken.log" || true)
  [ "$lines" -eq 16 ] || fail "the broken run printed $lines chain lines, see $work/broken.log"
  grep -qE "^chain +$bad_chain .*FAIL.*no match" "$work/broken.log" \
    || fail "chain $bad_chain did not fail on the shift"
  others=$(grep -E '^chain +[0-9]+ ' "$work/broken.log" | grep -vE "^chain +$bad_chain " | grep -vc ' PASS$' || true)
  [ "$others" -eq 0 ] || fail "$others other chains failed as well"
  echo "SCAN BAD PASS: chain $bad_chain fails and the other 15 pass"
  exit 0
fi

# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

libraries=()
for group in SIMPLE_LVT SIMPLE_SLVT AO_LVT AO_SLVT OA_LVT OA_SLVT INVBUF_LVT INVBUF_SLVT SEQ_LVT SEQ_SLVT; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_SS_nldm_2*.lib* 2> /dev/null | head -1 || true)
  [ -n "$file" ] || fail "no $group SS Liberty file in $kit"
  libraries+=("$file")
done

models=(tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv)
for file in "${models[@]}" tb/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done

# The clock-tree stage sizes clock gates for their loads, and setup repair
# may swap one for its SLVT twin. Every size behaves alike, so each one's
# model is the ICGx1 model under its name.
for size in x1 x2 x3 x4 x5 x6 x8DC; do
  for vt in L SL; do
    name=ICG${size}_ASAP7_75t_$vt
    [ "$name" = ICGx1_ASAP7_75t_L ] && continue
    sed "s/\bICGx1_ASAP7_75t_L\b/$name/g" tb/models/ICGx1_ASAP7_75t_L.sv > "$work/$name.sv"
    grep -q "^module $name\b" "$work/$name.sv" || fail "could not write the $name model"
    models+=("$work/$name.sv")
  done
done

# Cells without a function (the clock gate, taps, fillers) are skipped by
# -ignore_miss_func. The clock gate comes from tb/models instead.
script=""
for file in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/yosys.log" -p "${script}write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not read the Liberty files, see $work/yosys.log"
[ -s "$work/cells.v" ] || fail "yosys wrote no cell models"

# ------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------

python3 - "$netlist" "$work/simulated.v" "$work/chains.txt" "$work/cells.v" "${models[@]}" <<'PYTHON' | tee "$work/trace.log" \
  || fail "the netlist could not be traced, see $work/trace.log"
import re, sys

source, target, table = sys.argv[1:4]
model_files = sys.argv[4:]
chains = 16

# Output pins of every modelled cell
outputs = {}
for path in model_files:
    for name, body in re.findall(r'^\s*module\s+(\w+)(.*?)^\s*endmodule', open(path).read(), re.S | re.M):
        outputs[name] = set(re.findall(
            r'\boutput\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s+(\w+)', body))

text = open(source).read()
if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
    sys.exit('SCAN FAIL: expected exactly one module in %s' % source)

# Taps and fillers have no pins and no model, so they are dropped
text, dropped = re.subn(r'^\s*\w+\s+(?:\\\S+|\w+)\s*\(\s*\);\n', '', text, flags=re.M)
open(target, 'w').write(text)

instances = {}
drivers = {}
missing = set()
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    kind, name, body = match.groups()
    if kind == 'module':
        continue
    if kind not in outputs:
        missing.add(kind)
        continue
    pins = dict((pin, net.strip()) for pin, net in
                re.findall(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)', body))
    instances[name] = (kind, pins)
    for pin in outputs[kind] & set(pins):
        drivers[pins[pin]] = (name, pin)
if missing:
    sys.exit('SCAN FAIL: no model for %s' % ' '.join(sorted(missing)))
if len(instances) < 1000:
    sys.exit('SCAN FAIL: only %d instances parsed' % len(instances))
aliases = dict(re.findall(r'^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;', text, re.M))

# Walk each chain back from its output
def trace(chain):
    net = 'scan_out[%d]' % chain
    flops = 0
    inversions = 0
    visited = set()
    while True:
        while net in aliases and net not in drivers:
            net = aliases[net]
        port = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if port:
            if int(port.group(1)) != chain:
                return None, None, 'reaches %s' % net
            return flops, inversions, ''
        if net not in drivers:
            return None, None, 'net %s has no driver' % net
        name, pin = drivers[net]
        if name in visited:
            return None, None, 'loop at %s' % name
        visited.add(name)
        kind, pins = instances[name]
        if kind.startswith('SDFH'):
            flops += 1
            inversions += pin == 'QN'
            net = pins.get('SI', '')
        elif kind.startswith(('BUF', 'HB')):
            net = pins.get('A', '')
        elif kind.startswith('INV'):
            inversions += 1
            net = pins.get('A', '')
        else:
            return None, None, 'net %s is driven by %s (%s)' % (net, name, kind)

scan_flops = sum(1 for kind, _ in instances.values() if kind.startswith('SDFH'))
on_chains = 0
with open(table, 'w') as rows:
    for chain in range(chains):
        flops, inversions, reason = trace(chain)
        if flops is None:
            print('trace %2d  FAIL %s' % (chain, reason))
            rows.write('%d -1 -1\n' % chain)
        else:
            print('trace %2d  %5d flops  %5d inversions' % (chain, flops, inversions))
            rows.write('%d %d %d\n' % (chain, flops, inversions))
            on_chains += flops

print('trace: %d instances, %d without pins dropped, %d scan flops, %d on traced chains'
      % (len(instances), dropped, scan_flops, on_chains))
if on_chains != scan_flops:
    print('SCAN FAIL: %d scan flops are on no traced chain' % (scan_flops - on_chains))
PYTHON

[ "$(wc -l < "$work/chains.txt")" -eq 16 ] || fail "the trace table is incomplete"

# ------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------

# The model runs on one thread so that results and run times repeat.
rm -rf "$work/obj"
verilator --binary --timing --threads 1 --build-jobs $build_jobs \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  tb/scan_shift_tb.sv "${models[@]}" "$work/cells.v" "$work/simulated.v" \
  > "$work/verilator.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/verilator.log" || true; fail "verilator build failed, see $work/verilator.log"; }

status=0
"$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$work/simulation.log" || true

lines=$(grep -cE '^chain +[0-9]+ ' "$work/simulation.log" || true)
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/simulation.log"
[ "$lines" -eq 16 ] || fail "simulation printed $lines chain lines"
grep -q '^SCAN PASS' "$work/simulation.log" || fail "no pass line in $work/simulation.log"
if grep -q '^SCAN FAIL' "$work/trace.log"; then
  fail "the trace found scan flops off the chains"
fi
exit 0
