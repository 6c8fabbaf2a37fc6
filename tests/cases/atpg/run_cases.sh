#!/bin/sh
# Cases of the pattern scripts and the pattern generator on tiny.v
# Usage: run_cases.sh OUT ENGINE LIBERTY -- SIMULATOR ARGUMENTS...

cd "$(dirname "$0")/../../.." || exit 1
if [ $# -lt 5 ] || [ "$4" != "--" ]; then
    echo "usage: run_cases.sh OUT ENGINE LIBERTY -- SIMULATOR ARGUMENTS..."
    exit 2
fi
out=$1
engine=$2
liberty=$3
shift 4
cases=tests/cases/atpg
mkdir -p "$out"
failed=0

# run_case NAME STATUS MESSAGE COMMAND...: the command must exit with STATUS and print MESSAGE.
run_case() {
    name=$1
    status=$2
    message=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    got=$?
    if [ $got -eq "$status" ] && grep -qF -- "$message" "$out/$name.log"; then
        echo "PASS $name: exit $got, '$message'"
    else
        echo "FAIL $name: exit $got where $status and '$message' were expected, see $out/$name.log"
        failed=1
    fi
}

# simulate MODE PATTERNS SIMULATOR ARGUMENTS...
simulate() {
    mode=$1
    patterns=$2
    shift 2
    python3 atpg/patsim.py "$mode" "$patterns" $cases/tiny.v "$out/sim_$(basename "$patterns" .txt)_$mode" \
        -- "$@" --top patsim_tb
}

# sim_case NAME STATUS MESSAGE MODE PATTERNS SIMULATOR ARGUMENTS...
sim_case() {
    name=$1
    status=$2
    message=$3
    mode=$4
    patterns=$5
    shift 5
    run_case "$name" "$status" "$message" simulate "$mode" "$patterns" "$@"
}

# Model and patterns of tiny.v, from start to end
run_case model 0 "1 flops capturing across clocks" python3 atpg/model.py $cases/tiny.v "$liberty" "$out/model"
rm -rf "$out/model/run"
mkdir -p "$out/model/run"
run_case engine 0 "encoding check: " "$engine" "$out/model/model.txt" "$out/model/run" --chains "$out/model/chains.txt" \
    --threads 2 --check-encoding 100
run_case engine_x 0 "X ANALYSIS PASS" "$engine" --x-analysis "$out/model/model.txt" "$out/model/run/patterns.txt" \
    "$out/model/names.txt"
sim_case engine_parallel 0 "PATTERNS PASS" parallel "$out/model/run/patterns.txt" "$@"
cp "$out/engine_x.log" "$out/model/x_analysis.txt"
run_case report 0 "PATTERN COVERAGE" python3 atpg/report.py "$out/model" "$out/model/run"

# Pattern files of release 1.5's procedures
for mode in parallel serial; do
    sim_case good_$mode 0 "PATTERNS PASS: 5 patterns, 49 compares" $mode $cases/tiny_good.txt "$@"
    sim_case wrong_bit_$mode 1 "PATTERNS FAIL: 1 mismatch" $mode $cases/tiny_wrong_bit.txt "$@"
    sim_case wrong_output_$mode 1 "PATTERNS FAIL: 1 mismatch" $mode $cases/tiny_wrong_output.txt "$@"
    sim_case bad_line_$mode 1 "PATTERNS FAIL" $mode $cases/tiny_bad_line.txt "$@"
    sim_case unknown_cell_$mode 1 "PATTERNS FAIL" $mode $cases/tiny_unknown_cell.txt "$@"
    sim_case no_pattern_$mode 1 "PATTERNS FAIL" $mode $cases/tiny_no_pattern.txt "$@"
done
run_case good_stil 0 "STIL written" python3 atpg/stil.py $cases/tiny_good.txt "$out/tiny_good.stil"
run_case bad_line_stil 1 "STIL FAIL" python3 atpg/stil.py $cases/tiny_bad_line.txt "$out/tiny_bad_line.stil"
run_case no_pattern_stil 1 "STIL FAIL" python3 atpg/stil.py $cases/tiny_no_pattern.txt "$out/tiny_no_pattern.stil"

# One-clock captures
for mode in parallel serial; do
    sim_case one_clock_$mode 0 "PATTERNS PASS: 4 patterns, 45 compares" $mode $cases/tiny_one_clock.txt "$@"
    sim_case one_clock_held_$mode 1 "PATTERNS FAIL: 1 mismatch" $mode $cases/tiny_one_clock_held.txt "$@"
    sim_case unknown_type_$mode 1 "unknown pattern type capture_sclk" $mode $cases/tiny_unknown_type.txt "$@"
done
run_case one_clock_stil 0 "STIL written" python3 atpg/stil.py $cases/tiny_one_clock.txt "$out/tiny_one_clock.stil"
run_case unknown_type_stil 1 "unknown pattern type capture_sclk" \
    python3 atpg/stil.py $cases/tiny_unknown_type.txt "$out/tiny_unknown_type.stil"
run_case one_clock_x 0 "X ANALYSIS PASS" \
    "$engine" --x-analysis "$out/model/model.txt" $cases/tiny_one_clock.txt "$out/model/names.txt"
run_case one_clock_held_x 1 "pattern 1 chain 1 position 0: the file has 0, the model gives 1" \
    "$engine" --x-analysis "$out/model/model.txt" $cases/tiny_one_clock_held.txt "$out/model/names.txt"
run_case unknown_type_x 1 "unknown pattern type capture_sclk" \
    "$engine" --x-analysis "$out/model/model.txt" $cases/tiny_unknown_type.txt "$out/model/names.txt"

# Models that break the grounds of a one-clock capture
mkdir -p "$out/same_clock" "$out/two_clocks"
run_case same_clock 2 "flop 3 is marked as capturing from another clock, but its sources are flops of clk" \
    "$engine" $cases/tiny_model_same_clock.txt "$out/same_clock" --chains "$out/model/chains.txt" --threads 1
run_case same_clock_x 2 "flop 3 is marked as capturing from another clock" \
    "$engine" --x-analysis $cases/tiny_model_same_clock.txt $cases/tiny_one_clock.txt "$out/model/names.txt"
run_case two_clocks 2 "flop 3 takes its clock from clk and hclk" \
    "$engine" $cases/tiny_model_two_clocks.txt "$out/two_clocks" --chains "$out/model/chains.txt" --threads 1

# A value the model can't know must stop the X analysis
rm -rf "$out/undriven"
mkdir -p "$out/undriven"
run_case undriven 0 "final: " \
    "$engine" $cases/tiny_model_undriven.txt "$out/undriven" --chains "$out/model/chains.txt" --threads 1
run_case undriven_x 1 "X ANALYSIS FAIL: 1 point X without a known reason" \
    "$engine" --x-analysis $cases/tiny_model_undriven.txt "$out/undriven/patterns.txt" "$out/model/names.txt"
mkdir -p "$out/undriven_model"
cp "$out/model/cells.txt" "$out/model/chains.txt" "$out/undriven_model/"
cp "$out/undriven_x.log" "$out/undriven_model/x_analysis.txt"
run_case undriven_report 1 "ATPG REPORT FAIL: the X analysis has no summary or did not pass" \
    python3 atpg/report.py "$out/undriven_model" "$out/undriven"

if [ $failed -ne 0 ]; then
    echo "ATPG cases FAILED"
    exit 1
fi
echo "ATPG cases passed"
