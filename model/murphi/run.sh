#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: $tool not found" >&2
        exit 1
    fi
done

summary="$out/summary.txt"
: > "$summary"
problems=0

# Build one checker, with constants overridden as NAME=VALUE
build() {
    local name=$1
    shift
    local source="$out/$name.m"
    cp "$here/gather_credit.m" "$source"
    for setting in "$@"; do
        local constant=${setting%%=*}
        local value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "run.sh: constant $constant not found in gather_credit.m" >&2
            exit 1
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done
    echo "[$name] generating checker ${*:-(as written)}"
    rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run one checker; EXPECT is "pass" or a pattern that the error must match
check() {
    local name=$1
    local expect=$2
    local status=0
    echo "[$name] checking"
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local explored
    explored=$(grep -E "states, [0-9]+ rules fired" "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
    local found
    found=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

    local verdict
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (time-out after $limit s)"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            verdict="PASS (no error)"
        else
            verdict="FAIL (${found:-exit $status})"
        fi
    elif [ "$status" -ne 0 ] && echo "$found" | grep -qE "$expect"; then
        verdict="PASS (fails as expected: $found)"
    elif [ "$status" -eq 0 ]; then
        verdict="FAIL (expected an error matching '$expect', none found)"
    else
        verdict="FAIL (expected '$expect', got '${found:-exit $status}')"
    fi

    case $verdict in
        FAIL*) problems=$((problems + 1)) ;;
    esac
    echo "[$name] $verdict, $explored"
    printf '%-28s %s, %s\n' "$name" "$verdict" "$explored" >> "$summary"
}

build gather_credit
check gather_credit pass

build one_fill_at_a_time START_WHILE_FILLING=false
check one_fill_at_a_time pass

build no_credit_rule CREDIT_RULE=false
check no_credit_rule 'credits conserved|credit pulses reach a memory'

build no_credit_rule_deadlock CREDIT_RULE=false CHECK_CONSERVATION=false
check no_credit_rule_deadlock 'deadlock'

build ready_sampled_when_idle READY_SAMPLE_ON_TRANSFER=false
check ready_sampled_when_idle 'deadlock'

build no_hold_off HOLD_OFF=false
check no_hold_off 'disp_start with no free bank|disp_start while a'

build memory_keeps_requests MEMORY_DROPS_REQUESTS=false
check memory_keeps_requests 'another detection|wrong address|no detection to route|no fill bank'

echo
cat "$summary"
if [ "$problems" -ne 0 ]; then
    echo "run.sh: $problems model run(s) did not end as expected" >&2
    exit 1
fi
echo "All model runs ended as expected."
