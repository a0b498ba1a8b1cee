#!/usr/bin/env bash
# each step runs even when an earlier one failed, apart from those that need its output
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
        return 0
    fi
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
    return 1
}

step function signoff run signoff/wcb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
if step flow make ci-flow; then
    step equivalence make equivalence
    step early signoff run signoff/wcb.toml --early build/wcb/place.def --out build/signoff/ci-early
    step floorplan make check-floorplan
    step scan-shift make scan-shift
    step scan-shift-bad-input make scan-shift-fails
fi
# the ECO revision: its patched sources, their bench, and its constraints on the patched synthesis
if step eco-sources make eco-sources; then
    step eco-function signoff run signoff/wcb_eco.toml --only lock,design,bench --out build/signoff/ci-eco-function
    if step eco-synth make eco-synth; then
        step eco-early signoff run signoff/wcb_eco.toml --early build/wcb_eco/synth.v --out build/signoff/ci-eco-early
    fi
fi
step bad-inputs make check-fails
step promotion-proof make promotion-proof
step promotion-proof-bad-input make promotion-proof-fails
step reset-xcheck make xcheck
step reset-xcheck-bad-input make xcheck-fails

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
