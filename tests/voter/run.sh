#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/voter_tb
rm -rf "$out"
mkdir -p "$out"
iverilog -g2012 -o "$out/lane_fault" tests/voter/lane_fault_tb.sv rtl/protocol_state_lane.v > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }

# One lane's voter upset: the other two lanes must restore it.
vvp -n "$out/lane_fault" | tee "$out/one_lane.log"
grep -qx "BENCH PASS" "$out/one_lane.log"

# The same upset in all three voters, as a shared voter would spread it, must be seen.
vvp -n "$out/lane_fault" +shared | tee "$out/shared.log" || true
if ! grep -q "^BENCH FAIL" "$out/shared.log"; then
    echo "voter fault test did not see an upset in all three voters"
    exit 1
fi
echo "voter fault test: one lane recovers, a shared upset is caught"
