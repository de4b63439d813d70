#!/bin/bash
# Reset order unit test of acq_engine (Verilator and the kit's SRAM and cell models). Writes into $OUT.
# The runs that reset the core after bus traffic must fail on a copy of the RTL with a planted bridge fault.
set -u
unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../../.." && pwd)
out=${OUT:-$root/build/unit/reset_order}
jobs=${JOBS:-4}
limit=${LIMIT:-120}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
passed=0
failed=0

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || give_up "missing $file (PDK_ROOT)"
done
mkdir -p "$out" || give_up "cannot create $out"

# The clock gate cell of the kit model drives its outputs from the delayed
# signals of its timing checks, which no simulator here provides, so the
# run-time copy ties them to the inputs.
python3 - "$cells" "$out/sg13g2_slgcp_1.v" <<'PYTHON' || give_up "no clock gate model"
import re
import sys
folder, target = sys.argv[1], sys.argv[2]
primitive = re.search(r'primitive ihp_latch \(.*?endprimitive', open(folder + '/sg13g2_udp.v').read(), re.S).group(0)
cell = re.search(r'module sg13g2_slgcp_1 .*?endmodule', open(folder + '/sg13g2_stdcell.v').read(), re.S).group(0)
cell = re.sub(r'specify.*?endspecify',
              'assign delayed_CLK = CLK;\n\tassign delayed_GATE = GATE;\n\tassign delayed_SCE = SCE;', cell, flags=re.S)
open(target, 'w').write('// run-time copy of the kit model, timing checks removed\n`timescale 1ns/10ps\n'
                        + primitive + '\n' + cell + '\n')
PYTHON

models="$out/sg13g2_slgcp_1.v $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
[ "${#design_files[@]}" -gt 0 ] || give_up "no RTL files in design.json"

# Planted fault: the bridge takes a request while core_in_reset is still
# high, so right after its reset it acts on a request it has not seen low.
fault_root=$out/fault_rtl
rm -rf "$fault_root"
mkdir -p "$fault_root"
cp -r "$root/rtl" "$fault_root/" || give_up "cannot copy rtl/"
python3 - "$fault_root/rtl/acq_bridge.sv" <<'PYTHON' || give_up "planted fault not applied"
import sys
path = sys.argv[1]
text = open(path).read()
sound = "assign take_request = (state == IDLE) && !core_in_reset && request_sync;"
faulty = "assign take_request = (state == IDLE) && request_sync;"
if text.count(sound) != 1:
    sys.exit("take_request not found in " + path)
open(path, "w").write(text.replace(sound, faulty))
PYTHON

# usage: build NAME RTL_ROOT
build() {
  local name=$1 rtl_root=$2 sources=()
  for file in "${design_files[@]}"; do
    sources+=("$rtl_root/$file")
  done
  rm -rf "$out/obj_$name"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
       --top-module tb_reset_order -Mdir "$out/obj_$name" "$unit/tb_reset_order.sv" "${sources[@]}" $models \
       > "$out/$name.build.log" 2>&1 || [ ! -x "$out/obj_$name/Vtb_reset_order" ]; then
    echo "FAIL build $name, see $out/$name.build.log"
    return 1
  fi
}

# Sequences: name, release order (C rst_core_n, S rst_sample_n, A rst_ahb_n,
# first released first), the two gaps in ns, and more settings. Each gap set
# runs in all six orders; the clock phases and the delay of rst_ahb_n after
# its clk_ahb edge change from one sequence to the next.
sequences=()
index=0
for gaps in "0 0" "2.3 4.1" "17.3 26.9" "152.7 163.1" "1037.9 2511.3"; do
  set -- $gaps
  for release_order in CSA CAS SCA SAC ACS ASC; do
    settings=$(awk -v i=$index 'BEGIN { printf "+core_phase=%.2f +sample_phase=%.2f +ahb_delay=%.1f +seed=%d",
                                         (i * 3.37) % 10, (i * 13.9) % 61.09, 1 + (i * 1.7) % 7, i + 1 }')
    sequences+=("$release_order-$1-$2 +order=$release_order +gap1=$1 +gap2=$2 +warm=1 $settings")
    index=$((index + 1))
  done
done

# each domain's reset again later, while the other two run
sequences+=(
  "again-core-1 +order=ASC +gap1=37.3 +gap2=120.1 +ahb_delay=2.5 +again=core +again_offset=53 +again_hold=400"
  "again-core-2 +order=SCA +gap1=5.9 +gap2=61.3 +ahb_delay=6.2 +core_phase=8.1 +again=core +again_offset=61.7
   +again_hold=1503.3"
  "again-sample-1 +order=CSA +ahb_delay=4 +again=sample +again_offset=53 +again_hold=400"
  "again-sample-2 +order=ACS +gap1=300.1 +gap2=9.4 +ahb_delay=1.3 +sample_phase=44.2 +again=sample +again_offset=29.9
   +again_hold=7"
  "again-ahb-1 +order=SAC +gap1=3.3 +gap2=1000.7 +ahb_delay=7 +again=ahb +again_offset=53 +again_hold=400"
  "again-ahb-2 +order=CAS +gap1=233.3 +ahb_delay=3.1 +core_phase=0.4 +again=ahb +again_offset=87.1 +again_hold=61"
)

# usage: run_all NAME; runs every sequence on obj_NAME, JOBS at a time
run_all() {
  local name=$1 logs=$out/$1 running=0
  rm -rf "$logs"
  mkdir -p "$logs"
  for entry in "${sequences[@]}"; do
    set -- $entry
    local sequence=$1
    shift
    timeout "$limit" "$out/obj_$name/Vtb_reset_order" +name="$sequence" "$@" > "$logs/$sequence.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

# usage: verdict LOG; prints PASS, FAIL, TIMEOUT or NONE
verdict() {
  if grep -q '^FAIL ' "$1"; then
    echo FAIL
  elif grep -q '^PASS ' "$1"; then
    echo PASS
  elif grep -q '^TIMEOUT ' "$1"; then
    echo TIMEOUT
  else
    echo NONE
  fi
}

start=$SECONDS

# sound RTL
if build good "$root"; then
  run_all good
  for entry in "${sequences[@]}"; do
    set -- $entry
    log=$out/good/$1.log
    case $(verdict "$log") in
      PASS)
        echo "ok   $(grep -m1 '^PASS ' "$log" | cut -c6-)"
        passed=$((passed + 1))
        ;;
      FAIL)
        echo "FAIL $(grep -m1 '^FAIL ' "$log" | cut -c6-)"
        failed=$((failed + 1))
        ;;
      TIMEOUT)
        echo "FAIL $1: simulation watchdog, see $log"
        failed=$((failed + 1))
        ;;
      *)
        echo "FAIL $1: no verdict (killed after ${limit} s or crashed), see $log"
        failed=$((failed + 1))
        ;;
    esac
  done
else
  failed=$((failed + 1))
fi

# Planted fault: every sequence that resets the core after the bus has been
# used must fail, and by a check of the testbench, not by a watchdog or a
# crash. The others have no core reset after the first and may pass.
if build fault "$fault_root"; then
  run_all fault
  caught=0
  missed=
  others=0
  first=
  for entry in "${sequences[@]}"; do
    set -- $entry
    log=$out/fault/$1.log
    case $(verdict "$log") in
      FAIL)
        caught=$((caught + 1))
        [ -n "$first" ] || first=$(grep -m1 '^FAIL ' "$log" | cut -c6-)
        ;;
      PASS)
        case $entry in
          *+warm=1*|*+again=core*) missed="$missed $1" ;;
        esac
        ;;
      *) others=$((others + 1)) ;;
    esac
  done
  if [ "$caught" -gt 0 ] && [ -z "$missed" ] && [ "$others" -eq 0 ]; then
    echo "ok   planted fault caught in $caught of ${#sequences[@]} sequences, first: $first"
    passed=$((passed + 1))
  else
    echo "FAIL planted fault: $caught sequences failed a check, $others ended without a verdict," \
         "passed:${missed:- none that should fail}; logs in $out/fault"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed ($((SECONDS - start)) s)"
[ "$failed" -eq 0 ]
