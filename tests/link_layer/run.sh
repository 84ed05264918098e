#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir="${LINK_LAYER_RTL_DIR:-rtl}"
jobs="${NUM_THREADS:-4}"
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi
out="${LINK_LAYER_BENCH_DIR:-build/link_layer_tb}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

fail() {
    echo "link layer bench: $*"
    echo "BENCH FAIL"
    exit 1
}

# TOOLS AND FILES
command -v verilator >/dev/null || fail "missing tool verilator"
for file in "$rtl_dir/link_layer.v" "$rtl_dir/bch_decoder.v" "$rtl_dir/flit_encoder.v" "$rtl_dir/sram_256x64.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tests/link_layer/link_layer_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# BENCH AT EACH SUPPORTED WIDTH
# The kit's SRAM model needs FUNCTIONAL for its plain behavioural view.
run_width() {
    local width=$1
    local dir="$out/w$width"
    mkdir -p "$dir"
    echo "=== link layer bench, DECODER_WIDTH=$width"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
            --top-module link_layer_tb -GDECODER_WIDTH="$width" -y "$rtl_dir" +libext+.v \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            tests/link_layer/link_layer_tb.sv --Mdir "$dir/obj" -o link_layer_tb > "$dir/build.log" 2>&1; then
        tail -n 30 "$dir/build.log"
        fail "Verilator build failed at width $width, see $dir/build.log"
    fi

    run_case "$dir" "$width" run ""
    local name
    for name in timeout restart scrub_off; do
        run_case "$dir" "$width" "$name" "+case=$name"
    done
}

# One run of the bench: the whole sequence, or one peer case.
run_case() {
    local dir=$1 width=$2 name=$3 plusarg=$4
    local log="$dir/$name.log"
    local status=0
    echo "--- $name"
    timeout 900 "$dir/obj/link_layer_tb" $plusarg > "$log" 2>&1 || status=$?
    grep -v "^- " "$log" | grep -E "^(CASE|FIGURE|ERROR|BENCH)|trial|stress:" || true
    [ "$status" -eq 0 ] || fail "simulation exited with status $status at width $width, see $log"
    grep -q "^BENCH FAIL" "$log" && fail "bench failed at width $width, see $log"
    grep -q "^ERROR" "$log" && fail "errors at width $width, see $log"
    grep -q "%Error\|%Warning.*Assert" "$log" && fail "simulator error at width $width, see $log"
    [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS in $name at width $width"
}

run_width 32
run_width 16
echo "link layer bench: widths 32 and 16 pass"
