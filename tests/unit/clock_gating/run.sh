#!/bin/bash
# Clock gating unit test of acq_engine (Icarus, four-state, with the kit's SRAM and cell models). Writes into $OUT.
# The mid-search reset runs must fail on a copy of the RTL whose bin reader keeps accumulate through rst_core_n.
set -u
unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../../.." && pwd)
out=${OUT:-$root/build/unit/clock_gating}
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

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$unit/tb_clock_gating.sv"; do
  [ -f "$file" ] || give_up "missing $file"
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

models=("$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$out/sg13g2_slgcp_1.v")
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
[ "${#design_files[@]}" -gt 0 ] || give_up "no RTL files in design.json"

# Planted fault: the bin reader's accumulate register loses its asynchronous
# reset, so a core reset in mid-search leaves the lane accumulators' clock on.
fault_root=$out/fault_rtl
rm -rf "$fault_root"
mkdir -p "$fault_root"
cp -r "$root/rtl" "$fault_root/" || give_up "cannot copy rtl/"
python3 - "$fault_root/rtl/acq_bin_reader.sv" <<'PYTHON' || give_up "planted fault not applied"
import re
import sys
path = sys.argv[1]
text = open(path).read()
branch = re.search(r"if \(!rst_n\) begin\n.*?\n    end else if \(clear\) begin", text, re.S)
if not branch:
    sys.exit("reset branch not found in " + path)
line = re.compile(r"^ *accumulate +<= 1'b0;\n", re.M)
reset_branch, removed = line.subn("", branch.group(0))
if removed != 1:
    sys.exit("expected one accumulate reset in " + path + ", found %d" % removed)
text = text[:branch.start()] + reset_branch + text[branch.end():]
if len(line.findall(text)) != 1:
    sys.exit("the abort branch of " + path + " lost its accumulate clear")
open(path, "w").write(text)
PYTHON

# usage: build NAME RTL_ROOT
build() {
  local name=$1 rtl_root=$2 sources=()
  for file in "${design_files[@]}"; do
    sources+=("$rtl_root/$file")
  done
  rm -f "$out/$name.vvp"
  if ! iverilog -g2012 -DFUNCTIONAL -s tb_clock_gating -o "$out/$name.vvp" "$unit/tb_clock_gating.sv" \
       "${sources[@]}" "${models[@]}" > "$out/$name.build.log" 2>&1 || [ ! -s "$out/$name.vvp" ]; then
    echo "FAIL build-$name, see $out/$name.build.log"
    return 1
  fi
}

# Runs: name and settings. The power-up runs cover all six release orders
# (C rst_core_n, S rst_sample_n, A rst_ahb_n, first released first).
runs=(
  "idle-CSA +scenario=idle +order=CSA"
  "idle-CAS +scenario=idle +order=CAS +gap1=2.3 +gap2=4.1"
  "idle-SCA +scenario=idle +order=SCA +gap1=17.3 +gap2=26.9"
  "idle-SAC +scenario=idle +order=SAC +gap1=152.7 +gap2=163.1"
  "idle-ACS +scenario=idle +order=ACS +gap1=1037.9 +gap2=2511.3"
  "idle-ASC +scenario=idle +order=ASC +gap1=61.3 +gap2=5.9"
  "search +scenario=search +order=CAS +gap1=11.1 +gap2=23.7"
  "reset-bins +scenario=reset +order=SAC +gap1=40.3 +gap2=9.2 +reset_delay=400 +reset_hold=47.3"
  "reset-unload +scenario=reset +order=ACS +blocks=2 +trigger=hold +reset_delay=120 +reset_hold=1003.1"
  "reset-pulse +scenario=reset +order=CSA +reset_delay=777 +reset_phase=7.9 +reset_hold=3.1"
)

# runs on the planted fault, each of which must fail a check
fault_runs=(idle-CSA reset-bins reset-unload reset-pulse)

# every simulation of both builds shares one pool of JOBS
# usage: launch BUILD NAME SETTINGS...
running=0
launch() {
  local build_name=$1 name=$2
  shift 2
  (
    timeout "$limit" vvp -n "$out/$build_name.vvp" +name="$name" "$@" > "$out/$build_name/$name.log" 2>&1
    echo $? > "$out/$build_name/$name.rc"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
}

# usage: verdict BUILD NAME; prints PASS, FAIL, TIMEOUT or NONE
verdict() {
  local log=$out/$1/$2.log rc
  rc=$(cat "$out/$1/$2.rc" 2> /dev/null)
  if grep -q '^FAIL ' "$log" && [ "$rc" = 1 ]; then
    echo FAIL
  elif grep -q '^PASS ' "$log" && [ "$rc" = 0 ]; then
    echo PASS
  elif grep -q '^TIMEOUT ' "$log"; then
    echo TIMEOUT
  else
    echo NONE
  fi
}

good_built=0
fault_built=0
build good "$root" && good_built=1 || failed=$((failed + 1))
build fault "$fault_root" && fault_built=1 || failed=$((failed + 1))
rm -rf "$out/good" "$out/fault"
mkdir -p "$out/good" "$out/fault"

if [ "$good_built" = 1 ]; then
  for entry in "${runs[@]}"; do
    launch good $entry
  done
fi
if [ "$fault_built" = 1 ]; then
  for name in "${fault_runs[@]}"; do
    for entry in "${runs[@]}"; do
      set -- $entry
      [ "$1" = "$name" ] && launch fault $entry
    done
  done
fi
wait

# sound RTL
if [ "$good_built" = 1 ]; then
  for entry in "${runs[@]}"; do
    set -- $entry
    log=$out/good/$1.log
    case $(verdict good "$1") in
      PASS)
        grep -m1 '^PASS ' "$log"
        passed=$((passed + 1))
        ;;
      FAIL)
        grep -m1 '^FAIL ' "$log"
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
fi

# Planted fault: each run must fail by a check of the bench, not by the
# watchdog or a crash. The reset runs must also show the accumulate gate open
# after the mid-search reset, not only the unknown enable left by power-up.
if [ "$fault_built" = 1 ]; then
  for name in "${fault_runs[@]}"; do
    log=$out/fault/$name.log
    case $name in
      reset-*) caught=$(grep -m1 '^violation: .*u_accumulate_gate.*mid-search reset' "$log" | cut -c12-) ;;
      *) caught=$(grep -m1 '^violation: .*u_accumulate_gate' "$log" | cut -c12-) ;;
    esac
    if [ "$(verdict fault "$name")" = FAIL ] && [ -n "$caught" ]; then
      echo "PASS fault-$name: failed as planted, $caught"
      passed=$((passed + 1))
    else
      echo "FAIL fault-$name: the planted fault was not caught, see $log"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
