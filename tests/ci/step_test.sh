#!/usr/bin/env bash
# Each way a failing CI step can meet the open-items list, on a list of its own: only a row whose item
# the step's log names leaves the step open.
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export PENDING=$work/pending CI_LOGS=$work
. "${STEP_SCRIPT:-.ci/step.sh}"

cat > "$PENDING" <<'ROWS'
ci_named  bench:slack  the top's setup misses at SS
ci_quoted  "fail slack/setup"  the same in quotes
ci_unnamed  bench:coverage  a row whose item the log does not give
ci_empty
ROWS

misses=0
expect() {
    local want=$1 name=$2
    shift 2
    local before_failed=$failed before_listed=$listed got
    step "$name" "$@" > "$work/out" 2>&1
    if [ "$failed" -gt "$before_failed" ]; then
        got=FAIL
    elif [ "$listed" -gt "$before_listed" ]; then
        got=OPEN
    else
        got=PASS
    fi
    if [ "$got" = "$want" ]; then
        echo "ok    $name: $got"
    else
        echo "miss  $name: $got where $want was due"
        misses=$((misses + 1))
    fi
}

passed=0 failed=0 listed=0 failures=()
expect PASS named true
expect OPEN named bash -c 'echo "FAIL bench:slack -13.6 ps"; exit 1'
expect OPEN quoted bash -c 'echo "          fail slack/setup: -0.0136"; exit 1'
expect FAIL unnamed bash -c 'echo "FAIL bench:slack"; exit 1'
expect FAIL empty bash -c 'echo "ci_empty"; exit 1'
expect FAIL unlisted bash -c 'echo "bench:slack"; exit 1'
expect FAIL named bash -c 'echo "bench:slac"; exit 1'

[ "$misses" -eq 0 ] && echo "ci steps: all cases as due" || { echo "ci steps: $misses cases not as due"; exit 1; }
