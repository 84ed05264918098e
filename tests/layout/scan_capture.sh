#!/usr/bin/env bash
# Usage: scan_capture.sh NETLIST SPEF_DIR OUT_DIR [SDC]
set -uo pipefail
netlist=$1
spef_dir=$2
out=$3
sdc=${4:-tests/layout/scan_capture.sdc}
mkdir -p "$out"

# One corner a session, as the sign-off times them.
status=0
figures=()
for corner in slow typ fast; do
    log=$out/capture_$corner.log
    CAPTURE_CORNER=$corner CHECK_NETLIST=$netlist CAPTURE_SPEF_DIR=$spef_dir CAPTURE_SDC=$sdc CAPTURE_OUT=$out \
        sta -no_init -threads 1 -exit tests/layout/scan_capture.tcl > "$log" 2>&1 || status=1
    line=$(grep -E -m 1 '^(PASS|FAIL)  scan_capture  ' "$log")
    if [ -z "$line" ]; then
        line="FAIL  scan_capture  $corner: no result in $log"
        status=1
    fi
    echo "$line"
    figures+=("${line#*scan_capture  }")
done

verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
joined=$(printf '%s; ' "${figures[@]}")
echo "$verdict  scan_capture  ${joined%; }"
exit "$status"
