#!/bin/sh
# Cases of the signal electromigration check

cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/em_signal
out=${EM_CASES_OUT:-build/checks/em_signal}
mkdir -p "$out"
failed=0

# run_case NAME STATUS MESSAGE [OPTIONS]: the check must exit with STATUS and print MESSAGE.
run_case() {
    name=$1
    status=$2
    message=$3
    shift 3
    python3 scripts/em_signal.py --grade 133 --out "$out/$name" \
        --def $cases/tiny.def --sdc $cases/tiny.sdc --spef $cases/tiny.spef \
        --activity $cases/activity.tcl "$@" > "$out/$name.log" 2>&1
    got=$?
    if [ $got -eq "$status" ] && grep -qF -- "$message" "$out/$name.log"; then
        echo "PASS $name: exit $got, '$message'"
    else
        echo "FAIL $name: exit $got where $status and '$message' were expected, see $out/$name.log"
        failed=1
    fi
}

run_case tiny 0 "Signal EM check passed"
run_case over_limit 1 "FAIL net pass_long: Metal2 0.20 carries" --spef $cases/over_limit.spef
run_case unparsed_activity 1 "unparsed_activity.tcl:5: activity line not understood" \
    --activity $cases/unparsed_activity.tcl
run_case missing_activity 1 "FAIL net pass_long: no activity entry for its driver u_pass_pipe.stage_one.Q" \
    --activity $cases/missing_activity.tcl
run_case no_routing 1 "FAIL net pass_long: no routing" --def $cases/no_routing.def
run_case empty_parasitics 1 "empty.spef is missing or empty" --spef $cases/empty.spef

if [ $failed -ne 0 ]; then
    echo "Signal EM cases FAILED"
    exit 1
fi
echo "Signal EM cases passed"
