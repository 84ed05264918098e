#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
steps=(ci-signoff decoder-bench link-layer-bench voter-check early floorplan-check)
passed=0
failed=0
mkdir -p build/ci

for step in "${steps[@]}"; do
    echo "=== $step"
    if make --no-print-directory "$step" NUM_THREADS="$threads" 2>&1 | tee "build/ci/$step.log"; then
        echo "=== $step: pass"
        passed=$((passed + 1))
    else
        echo "=== $step: FAIL"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
