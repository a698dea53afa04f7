#!/usr/bin/env bash
# Runs the continuous-integration steps in order, each through make with its own log in build/ci. A step whose
# prerequisite failed counts as failed and is not started.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
declare -A result

step() {
    local name=$1 needs=$2
    shift 2
    for need in $needs; do
        if [[ ${result[$need]} != pass ]]; then
            result[$name]=fail
            failed=$((failed + 1))
            echo "FAIL  $name (not run, because $need failed)"
            return
        fi
    done
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        result[$name]=pass
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        result[$name]=fail
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step function "" make ci-function
step mutants "function" make ci-mutants
step mutant-proofs "" tests/mutants/prove.py build/ci/mutant-proofs
step status-bound "" make status-bound
step macro-clock-edges "" make macro-clock-edges
step synthesis "" make synth
step placement "synthesis" make "$(make -s print-CI_PLACED_DEF)" "$(make -s print-CI_PLACED_NETLIST)"
step equivalence "placement" make eq-placed
step early "placement" make early-placed
step floorplan "placement" make "$(make -s print-CI_FLOORPLAN_CHECK)"

# The 90 MHz grade, pru_90: its testbench runs, coverage and mutants, the mutant proofs and prefix-adder proofs on
# its RTL, then the flow through global placement with its own outline and sign-off configuration
grade="make GRADE=90"
step function-90 "" $grade ci-function
step mutants-90 "function-90" $grade ci-mutants
step mutant-proofs-90 "" tests/mutants/prove.py build/ci/mutant-proofs-90 --design design_90.json
step prefix-adders-90 "" tests/grade_90/prefix_adders.py build/ci/prefix-adders-90
step status-bound-90 "" $grade status-bound
step macro-clock-edges-90 "" $grade macro-clock-edges
step synthesis-90 "" $grade synth
step placement-90 "synthesis-90" $grade "$($grade -s print-CI_PLACED_DEF)" "$($grade -s print-CI_PLACED_NETLIST)"
step equivalence-90 "placement-90" $grade eq-placed
step early-90 "placement-90" $grade early-placed
step floorplan-90 "placement-90" $grade "$($grade -s print-CI_FLOORPLAN_CHECK)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
