#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."

one="make BLOCK=spd_one_lane"
steps=(
    # Two-lane block
    "model:make model"
    "function:make signoff-function"
    "function-150:make signoff-function-150"
    "mutant-replay:make mutant-replay"
    "mutant-replay-selftest:make mutant-replay-selftest"
    "power-breakdown-selftest:make power-breakdown-selftest"
    "clock-edges-selftest:make clock-edges-selftest"
    "gate-watch:make gate-watch"
    "gate-watch-replay:make gate-watch-replay"
    "gate-watch-replay-selftest:make gate-watch-replay-selftest"
    "gate-watch-unit-selftest:make gate-watch-unit-selftest"
    "gate-watch-product-selftest:make gate-watch-product-selftest"
    "directed:make directed"
    "directed-selftest:make directed-selftest"
    "flow:make place"
    "equivalence:make equivalence"
    "early:make signoff-early"
    "floorplan:make check-floorplan"
    "floorplan-selftest:make check-floorplan-selftest"

    # One-lane block: configurations, design, bench, coverage and mutants, and the 150 MHz grade's bench
    # The model step above checks the one-lane cases too.
    "one-lane-function:${one} signoff-function"
    "one-lane-function-150:${one} signoff-function-150"
    "one-lane-gate-watch:${one} gate-watch"
    "one-lane-gate-watch-replay:${one} gate-watch-replay"
    "one-lane-gate-watch-idle-selftest:${one} gate-watch-idle-selftest"
    "one-lane-directed:${one} directed"
    "one-lane-directed-selftest:${one} directed-selftest"
    "one-lane-records-abort:${one} records-abort"
    "one-lane-records-abort-selftest:${one} records-abort-selftest"
    "one-lane-records-proof:${one} records-proof"
    "one-lane-records-proof-selftest:${one} records-proof-selftest"

    # One-lane block: layout through global placement with its stage checks, then its own checks
    "one-lane-flow:${one} place"
    "one-lane-equivalence:${one} equivalence"
    "one-lane-early:${one} signoff-early"
    "one-lane-floorplan:${one} check-floorplan"
    "one-lane-floorplan-selftest:${one} check-floorplan-selftest"
)

passed=0
failed=0
failures=()
mkdir -p build/ci
for step in "${steps[@]}"; do
    name=${step%%:*}
    command=${step#*:}
    echo "ci: ${name}: ${command}"
    start=$(date +%s)
    if ${command} > "build/ci/${name}.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "ci: ${name} FAILED in $(( $(date +%s) - start )) s; last lines of its log:"
        tail -25 "build/ci/${name}.log"
    fi
    # Show the sign-off verdicts as they come
    grep -h "^SIGNOFF\|^FAIL\|^PASS\|^OPEN" "build/ci/${name}.log" 2>/dev/null | head -40 || true
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
test "${failed}" -eq 0
