#!/usr/bin/env bash
# One chain of continuous integration: make targets run in order, each counted
#
#   scripts/ci_chain.sh NAME PLACE_STEP "STEPS ON THE PLACED DESIGN" STEP...
#
# A step on the placed design counts as failed without running when PLACE_STEP has failed.
# The last line gives the chain's counts, and the exit status is 1 if any step failed.
set -uo pipefail
if [ $# -lt 4 ]; then
    echo "ci_chain: usage: NAME PLACE_STEP \"PLACED STEPS\" STEP..."
    exit 2
fi
name=$1
place_step=$2
placed_steps=" $3 "
shift 3
passed=0
failed=0
placed=1
for step in "$@"; do
    if [ $placed -eq 0 ] && [[ "$placed_steps" == *" $step "* ]]; then
        failed=$((failed + 1))
        echo "ci: $step not run, no placed design"
        continue
    fi
    echo "ci: $step"
    if ${MAKE:-make} --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "ci: $step passed"
    else
        failed=$((failed + 1))
        echo "ci: $step FAILED"
        [ "$step" != "$place_step" ] || placed=0
    fi
done
echo "ci: $name chain: $passed passed, $failed failed"
test $failed -eq 0
