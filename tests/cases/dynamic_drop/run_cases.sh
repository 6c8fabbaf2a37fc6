#!/bin/sh
# Run the dynamic drop estimate on each hand-made case and compare its exit status and message.
set -u
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
scratch=${1:-$(mktemp -d)}
failed=0

check() {
    name=$1 status=$2 message=$3
    work=$scratch/$name
    rm -rf "$work"
    mkdir -p "$work"
    cp -R "$cases/base/." "$work/"
    cp -R "$cases/$name/." "$work/"
    python3 "$root/scripts/dynamic_drop.py" "$work/tiny.def" "$work" "$work/out" \
        --charges "$work/charges.tsv" --decap-table "$work/decap_cap.tsv" --lef "$work/tiny.lef" \
        > "$work/run.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -qF "$message" "$work/run.log"; then
        echo "PASS case $name: exit $got, '$message'"
    else
        echo "FAIL case $name: exit $got (expected $status), see $work/run.log"
        failed=1
    fi
}

check pass 0 "DYNAMIC DROP PASS"
check over_budget 1 "FAIL VDD square (100, 0): dV_est"
check rc_response 1 "FAIL VDD square (0, 0): dV_est 33.7"
check unparsed_line 1 "VDD.voltage.csv:4: unparsed line"
check missing_pin 1 "2 instances have no VSS pin voltage"
check wrong_grade 1 "charges at a period of 6.25 ns, but the sign-off run has 7.5 ns"

[ "$failed" -eq 0 ] && echo "DYNAMIC DROP CASES PASS" || echo "DYNAMIC DROP CASES FAIL"
exit $failed
