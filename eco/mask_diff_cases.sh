#!/bin/sh
# Planted cases of eco/mask_diff.py. Passes only if every case gives its own result.
# Run from anywhere as: eco/mask_diff_cases.sh [build folder]

set -u
cd "$(dirname "$0")/.." || exit 1
python=${PYTHON_EXE:?PYTHON_EXE must name a Python with klayout.db}
tool=${MASK_DIFF:-eco/mask_diff.py}
out=${1:-build/mask_diff_cases}
cases=$out/cases

rm -rf "$cases"
mkdir -p "$cases" || exit 1
if ! "$python" tests/cases/mask_diff/make_cases.py "$cases"; then
    echo "mask_diff cases: FAIL, the generator did not run"
    exit 1
fi

passed=0
failed=0

# check NAME RC LAST_LINE REPORT_LINE BEFORE AFTER [options]
# LAST_LINE must match the whole last line of the output, REPORT_LINE a line of the report
check() {
    name=$1 rc_expected=$2 last_expected=$3 report_expected=$4 before=$5 after=$6
    shift 6
    log=$cases/$name.log
    report=$cases/$name.txt
    rm -f "$report"
    "$python" "$tool" --before "$before" --after "$after" --report "$report" "$@" >"$log" 2>&1
    rc=$?
    last=$(tail -n 1 "$log")
    problem=
    error=no
    case $last_expected in "mask_diff: ERROR"*) error=yes ;; esac
    if [ "$rc" -ne "$rc_expected" ]; then
        problem="exit $rc, expected $rc_expected"
    elif ! printf '%s\n' "$last" | grep -Eqx -- "$last_expected"; then
        problem="last line '$last'"
    elif [ -n "$report_expected" ] && ! grep -Eq -- "$report_expected" "$report" 2>/dev/null; then
        problem="no line '$report_expected' in $report"
    elif [ "$error" = yes ] && [ "$(wc -l <"$log")" -ne 1 ]; then
        problem="an error must be one line, got $(wc -l <"$log")"
    elif [ "$error" = yes ] && grep -q "layers differ" "$log"; then
        problem="a comparison was printed for an input that was not read"
    fi
    if [ -n "$problem" ]; then
        echo "FAIL $name: $problem"
        failed=$((failed + 1))
    else
        echo "pass $name: $last"
        passed=$((passed + 1))
    fi
}

base=$cases/base.gds
restreamed="mask_diff: 0 of [0-9]+ layers differ"
placed="Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal1.pin 8/2, Metal1.text 8/25, pSD 14/0, NWell 31/0, prBoundary.boundary 189/4"
routing=Metal1,Via1,Metal2,Via2,Metal3

# the date case only means something if the two files differ
if cmp -s "$base" "$cases/same.gds"; then
    echo "FAIL same: the restamped copy is byte-identical to the base"
    failed=$((failed + 1))
fi

check same 0 "$restreamed" "^placed cells in the top: identical" "$base" "$cases/same.gds" --top acq_engine
check metal2_moved 0 "mask_diff: 1 of [0-9]+ layers differ: Metal2 10/0" "^  placed cells: 0 moved, 0 removed, 0 added" \
    "$base" "$cases/metal2_moved.gds" --top acq_engine
check metal2_moved_expected 0 "mask_diff: 1 of [0-9]+ layers differ: Metal2 10/0" "" \
    "$base" "$cases/metal2_moved.gds" --top acq_engine --expect-only "$routing"
check via1_added 0 "mask_diff: 1 of [0-9]+ layers differ: Via1 19/0" "^  Via1 19/0 +differs +shapes -0 \+1" \
    "$base" "$cases/via1_added.gds" --top acq_engine
check instance_moved 0 "mask_diff: 9 of [0-9]+ layers differ: $placed" \
    "^    moved   sg13g2_nand2_1 r0 \(1\.440, 0\.000\) -> r0 \(1\.920, 0\.000\)" \
    "$base" "$cases/instance_moved.gds" --top acq_engine
check instance_moved_expected 1 "mask_diff: 9 of [0-9]+ layers differ: $placed" "^mask_diff: layers outside --expect-only differ: Activ 1/0" \
    "$base" "$cases/instance_moved.gds" --top acq_engine --expect-only "$routing"
check instance_added 0 "mask_diff: 9 of [0-9]+ layers differ: $placed" "^  placed cells: 0 moved, 0 removed, 1 added" \
    "$base" "$cases/instance_added.gds" --top acq_engine
check cell_changed 0 "mask_diff: 1 of [0-9]+ layers differ: Metal1 8/0" "^  contents differ: sg13g2_inv_1$" \
    "$base" "$cases/cell_changed.gds" --top acq_engine
check text_moved 0 "mask_diff: 1 of [0-9]+ layers differ: Metal2.text 10/25" "^  Metal2.text 10/25 +differs +texts -1 \+1" \
    "$base" "$cases/text_moved.gds" --top acq_engine
check via_flattened 0 "$restreamed" "^  via and metal cells: 0 moved, 1 removed, 0 added" \
    "$base" "$cases/via_flattened.gds" --top acq_engine
check shape_split 0 "mask_diff: 1 of [0-9]+ layers differ: Metal3 30/0" "merged geometry the same" \
    "$base" "$cases/shape_split.gds" --top acq_engine
check layer_added 0 "mask_diff: 1 of [0-9]+ layers differ: Metal2.filler 10/22" "^  Metal2.filler 10/22 +differs +shapes -0 \+1" \
    "$base" "$cases/layer_added.gds" --top acq_engine
check cell_renamed 0 "$restreamed" "^  only after: VIA_Via2_YX_1$" \
    "$base" "$cases/cell_renamed.gds" --top acq_engine
check field_changed 0 "mask_diff: 1 of [0-9]+ layers differ: Metal1 8/0" "^  Metal1 8/0 +differs +objects -120000 \+120000 counted through the hierarchy" \
    "$base" "$cases/field_changed.gds" --top acq_engine
check truncated 1 "mask_diff: ERROR: cannot read the after layout .*truncated\.gds: .*" "^mask_diff: ERROR" \
    "$base" "$cases/truncated.gds" --top acq_engine
check missing 1 "mask_diff: ERROR: cannot read the before layout .*: no such file" "^mask_diff: ERROR" \
    "$cases/missing.gds" "$base" --top acq_engine
check no_top 1 "mask_diff: ERROR: the before layout .* has no cell acq_engine_x" "^mask_diff: ERROR" \
    "$base" "$cases/same.gds" --top acq_engine_x
check unknown_layer 1 "mask_diff: ERROR: --expect-only: Metal9 is not a layer of the kit" "" \
    "$base" "$cases/same.gds" --top acq_engine --expect-only Metal9

echo "mask_diff cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
