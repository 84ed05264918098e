#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# THREADS
# NUM_THREADS is the budget for the whole set. Three lanes run side by side, each at a fixed thread count,
# so the sum stays within it. OpenROAD runs its main thread beside its workers, so the flow lane keeps
# one thread of the budget for it. Of 15 threads, the unit benches get 2, the sign-off lane 4 and the
# flow lane 8 (9 with OpenROAD's main thread).
#
# Each lane writes build folders of its own. Only the flow lane makes targets in build/orizaba, one at a
# time and all at its own count, because the floorplan and global placement stamps hash NUM_THREADS and two
# makes there at once would race on the stamps.
total="${NUM_THREADS:-15}"
if ! [[ "$total" =~ ^[0-9]+$ ]] || [ "$total" -lt 4 ]; then
    echo "NUM_THREADS must be at least 4, not '$total'"
    exit 1
fi
unit_threads=1
if [ "$total" -ge 8 ]; then
    unit_threads=2
fi
function_threads=$(((total - unit_threads) / 3))
flow_threads=$((total - unit_threads - function_threads - 1))

steps=(ci-signoff decoder-bench link-layer-bench pinout-check synth voter-check gpl-scan early floorplan-check)
out=build/ci
rm -rf "$out"
mkdir -p "$out"
echo "threads: flow $flow_threads, sign-off $function_threads, unit benches $unit_threads (NUM_THREADS=$total)"

# ONE STEP
# A step runs make into its own log, and its log and pass or fail line go to the console in one piece
# when it ends. A step whose prerequisite step failed is not run and counts as failed.
run_step() {
    local step=$1 threads=$2 needs=${3:-}
    local log="$out/$step.log"
    local start=$SECONDS
    local result=FAIL
    if [ -n "$needs" ] && [ "$(cut -d ' ' -f 1 "$out/$needs.result" 2>/dev/null)" != pass ]; then
        echo "not run: $needs failed" > "$log"
    elif make --no-print-directory "$step" NUM_THREADS="$threads" > "$log" 2>&1; then
        result=pass
    fi
    echo "$result $((SECONDS - start)) $threads" > "$out/$step.result"
    {
        flock 9
        echo "=== $step"
        cat "$log"
        echo "=== $step: $result"
    } 9> "$out/console.lock"
}

# LANES
{
    run_step synth "$flow_threads"
    run_step voter-check "$flow_threads" synth
    run_step gpl-scan "$flow_threads" synth
    run_step early "$flow_threads" gpl-scan
    run_step floorplan-check "$flow_threads" gpl-scan
} &
run_step ci-signoff "$function_threads" &
{
    run_step decoder-bench "$unit_threads"
    run_step link-layer-bench "$unit_threads"
    run_step pinout-check "$unit_threads"
} &
wait

# SUMMARY
# A step without a result line (a lane that died) counts as failed.
passed=0
failed=0
echo "=== summary"
for step in "${steps[@]}"; do
    if read -r result seconds threads < "$out/$step.result" 2>/dev/null; then
        printf '%-18s %-4s %3d:%02d  %2d threads\n' "$step" "$result" $((seconds / 60)) $((seconds % 60)) "$threads"
    else
        result=FAIL
        printf '%-18s FAIL  no result\n' "$step"
    fi
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
