#!/bin/bash
# Chip-level read-back of the hand-off LEF, then of a copy with res_valid buried 5 um inside
# the block. Reads the hand-off set in $HANDOFF, writes into $OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/chip_read}
handoff=${HANDOFF:-$root/build/handoff}
top=acq_engine
buried_pin=res_valid
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
export TECH_LEF=${TECH_LEF:-$platform/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$platform/lef/sg13g2_stdcell.lef}
export CELL_LIB=${CELL_LIB:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
export FLOW_THREADS=${FLOW_THREADS:-4}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "chip_read.sh: FAIL $*"
  exit 1
}

for file in "$handoff/$top.lef" "$handoff/$top.v" "$handoff/${top}_slow.lib" "$TECH_LEF" "$CELL_LEF" "$CELL_LIB"; do
  [ -f "$file" ] || fail "missing $file"
done

# timed NAME COMMAND...: the command's output in NAME.log, its time in runtimes.txt
timed() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$name $(( $(date +%s) - start )) s" >> "$out/runtimes.txt"
  return $status
}

# Its summary line, or nothing
summary() {
  grep -E "^chip_read: (PASS|FAIL)" "$out/$1.log" | tail -n 1
}

# Chip netlist
timed chip_netlist "$python" "$root/flow/chip_netlist.py" --netlist "$handoff/$top.v" --top $top --out "$out/chip.v" \
  || { cat "$out/chip_netlist.log"; fail "no chip netlist"; }

# Hand-off LEF: every pin reached, no violation
timed chip_read env CHIP_LEF="$handoff/$top.lef" CHIP_LIB="$handoff/${top}_slow.lib" CHIP_NETLIST="$out/chip.v" \
  CHIP_OUT="$out/handoff" "$openroad" -no_init -exit "$root/flow/chip_read.tcl"
status=$?
line=$(summary chip_read)
echo "hand-off LEF: ${line:-no summary line, exit status $status}"
if [ $status -ne 0 ] || [[ "$line" != "chip_read: PASS "*", 0 violations" ]]; then
  tail -n 20 "$out/chip_read.log"
  fail "the hand-off LEF did not pass"
fi

# Buried pin: the read-back must fail for that pin and no other
timed bury_pin "$python" "$root/tests/cases/handoff/bury_pin.py" "$handoff/$top.lef" $buried_pin 5.0 "$out/buried_pin.lef" \
  || { cat "$out/bury_pin.log"; fail "no LEF copy with $buried_pin buried"; }
timed chip_read_buried env CHIP_LEF="$out/buried_pin.lef" CHIP_LIB="$handoff/${top}_slow.lib" CHIP_NETLIST="$out/chip.v" \
  CHIP_OUT="$out/buried" "$openroad" -no_init -exit "$root/flow/chip_read.tcl"
status=$?
line=$(summary chip_read_buried)
echo "LEF with $buried_pin buried: ${line:-no summary line, exit status $status}"
failed_pins=$(grep "^FAIL " "$out/buried/chip_read_pins.txt" 2>/dev/null | cut -d " " -f 2 | tr "\n" " ")
if [ $status -ne 1 ] || [[ "$line" != "chip_read: FAIL "*"$buried_pin"* ]] || [ "$failed_pins" != "$buried_pin " ]; then
  tail -n 20 "$out/chip_read_buried.log"
  fail "the read-back did not reject $buried_pin alone (failed pins: ${failed_pins:-none})"
fi

cat "$out/runtimes.txt"
echo "chip_read.sh: PASS, the hand-off LEF passes and the copy with $buried_pin buried fails for that pin"
