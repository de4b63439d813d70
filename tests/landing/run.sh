#!/bin/bash
# Landing of the captured_same_cycle writes, seen inside acq_regs.
# Usage: tests/landing/run.sh [--shift TRIAL] [SOURCE], SOURCE being a tree with design.json,
# rtl/ and tb/ (the project's root by default)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/landing
cd "$root" || exit 1

shift_trial=
if [ "${1:-}" = "--shift" ]; then
  shift_trial=${2:?--shift needs a trial number}
  shift 2
fi
source_dir=${1:-$root}
source_dir=$(realpath "$source_dir") || exit 1
work=${LANDING_WORK:-$root/build/landing}
mkdir -p "$work"

if [ ! -f "$source_dir/design.json" ]; then
  echo "landing: FAIL, no design.json in $source_dir"
  exit 1
fi

# sources
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$root/tests/scan/sg13g2_slgcp_1.v")
mapfile -t design < <(python3 -c '
import json, sys
description = json.load(open(sys.argv[1] + "/design.json"))
for name in description["files"] + description["bench"]["files"]:
    print(sys.argv[1] + "/" + name)
' "$source_dir")
sources=("${models[@]}" "${design[@]}" "$here/acq_landing_probe.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "landing: FAIL, missing $file"
    exit 1
  fi
done

# build, skipped while the binary is newer than its sources
binary=$work/obj/Vbench
printf '%s\n' "${sources[@]}" > "$work/sources.new"
if [ -x "$binary" ] && cmp -s "$work/sources.new" "$work/sources.txt" \
    && [ -z "$(find "${sources[@]}" "$here/run.sh" -newer "$binary")" ]; then
  rm "$work/sources.new"
  echo "landing: bench in $work/obj is up to date"
else
  rm -rf "$work/obj"
  start=$(date +%s)
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module acq_engine_tb -o Vbench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$source_dir/rtl" -I"$source_dir/tb" \
    "${sources[@]}" > "$work/verilate.log" 2>&1 \
    || { tail -20 "$work/verilate.log"; echo "landing: FAIL, Verilator stopped"; exit 1; }
  make -s -C "$work/obj" -f Vbench.mk -j 8 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1 \
    || { tail -20 "$work/make.log"; echo "landing: FAIL, the bench did not compile"; exit 1; }
  mv "$work/sources.new" "$work/sources.txt"
  echo "landing: bench built in $(( $(date +%s) - start )) s"
fi

# run
plusargs=(+test=captured_same_cycle)
log=$work/captured_same_cycle.log
if [ -n "$shift_trial" ]; then
  plusargs+=("+landing_shift_trial=$shift_trial" +landing_shift=1)
  log=$work/captured_same_cycle_shift_$shift_trial.log
fi
"$binary" +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1
echo "landing: ran ${plusargs[*]}, log in $log"

# check
python3 - "$log" <<'PYTHON'
import re
import sys

intent_line = re.compile(r"landing trial (\d+), (.+): (ABORT|STATUS bit 7) at cycle offset (-?\d+) \(")
probe_line = re.compile(r"landing probe: cycle (\d+) (\w+)")
event_of = {"ABORT": "abort", "STATUS bit 7": "status_write"}

trials = []
bench_passed = False
bench_failure = None
for line in open(sys.argv[1]):
    line = line.rstrip("\n")
    intent = intent_line.search(line)
    probe = probe_line.match(line)
    if intent:
        trials.append({"index": int(intent.group(1)), "name": intent.group(2), "write": intent.group(3),
                       "offset": int(intent.group(4)), "events": []})
    elif probe and trials:
        trials[-1]["events"].append((probe.group(2), int(probe.group(1))))
    elif line == "BENCH PASS":
        bench_passed = True
    elif line.startswith("BENCH FAIL"):
        bench_failure = line

failures = []
for trial in trials:
    label = f"trial {trial['index']} ({trial['name']})"
    completions = [cycle for kind, cycle in trial["events"] if kind == "completion"]
    writes = [cycle for kind, cycle in trial["events"] if kind == event_of[trial["write"]]]
    flag_rises = [cycle for kind, cycle in trial["events"] if kind == "capture_valid"]
    if len(completions) != 1 or not writes:
        print(f"landing: {label}: {len(completions)} completion cycles and {len(writes)} {trial['write']} writes seen")
        failures.append(label)
        continue

    # The trial's own write is its first; the flags written after the pass come later.
    landed = writes[0] - completions[0]
    verdict = "as intended" if landed == trial["offset"] else f"intended {trial['offset']}"
    if any(cycle != completions[0] + 1 for cycle in flag_rises):
        verdict += ", but CAPTURE_VALID did not set at the end of the completion cycle"
    print(f"landing: {label}: {trial['write']} in cycle {landed} from the completion cycle, {verdict}")
    if verdict != "as intended":
        failures.append(label)

if bench_failure:
    print(f"landing: {bench_failure}")
if not trials:
    print("landing: FAIL, the bench printed no landing trials")
elif not bench_passed:
    print("landing: FAIL, the bench did not pass" + (", " + "; ".join(failures) if failures else ""))
elif failures:
    print("landing: FAIL, " + "; ".join(failures))
else:
    print(f"landing: PASS, {len(trials)} trials")
sys.exit(0 if trials and bench_passed and not failures else 1)
PYTHON
