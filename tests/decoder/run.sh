#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir="${DECODER_RTL_DIR:-rtl}"
jobs="${NUM_THREADS:-4}"
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi
out=build/decoder_tb
vectors=tests/cases/decoder_vectors.hex

fail() {
    echo "decoder bench: $*"
    echo "BENCH FAIL"
    exit 1
}

# TOOLS AND FILES
for tool in verilator python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$rtl_dir/bch_decoder.v" tests/decoder/bch_decoder_tb.sv "$vectors"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# REFERENCE MODEL AND VECTORS
python3 model/orizaba_model.py selftest > "$out/model.log" 2>&1 || true
cat "$out/model.log"
grep -q "^SELFTEST PASS" "$out/model.log" || fail "model selftest did not pass"
python3 model/make_vectors.py --out "$out/cases" > "$out/vectors.log" 2>&1 || fail "model/make_vectors.py failed"
diff -q "$out/cases/decoder_vectors.hex" "$vectors" || fail "$vectors differs from model/make_vectors.py output"

# BENCH AT EACH SUPPORTED WIDTH
run_width() {
    local width=$1
    local dir="$out/w$width"
    mkdir -p "$dir"
    echo "=== decoder bench, DECODER_WIDTH=$width"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module bch_decoder_tb \
            -GDECODER_WIDTH="$width" -y "$rtl_dir" +libext+.v+.sv \
            tests/decoder/bch_decoder_tb.sv --Mdir "$dir/obj" -o bch_decoder_tb > "$dir/build.log" 2>&1; then
        tail -n 30 "$dir/build.log"
        fail "Verilator build failed at width $width, see $dir/build.log"
    fi
    local warnings
    warnings=$(grep -c "^%Warning" "$dir/build.log" || true)
    echo "Verilator warnings: $warnings (in $dir/build.log)"

    local status=0
    timeout 600 "$dir/obj/bch_decoder_tb" +vectors="$vectors" > "$dir/run.log" 2>&1 || status=$?
    grep -v "^- " "$dir/run.log" || true
    [ "$status" -eq 0 ] || fail "simulation exited with status $status at width $width"
    grep -q "^BENCH FAIL" "$dir/run.log" && fail "bench failed at width $width"
    [ "$(grep -v '^- ' "$dir/run.log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at width $width"
    if [ "$width" -eq 32 ]; then
        grep -q "^FIGURE decoder_latency_cycles [0-9]*$" "$dir/run.log" || fail "no latency figure"
    fi
}

run_width 32
run_width 16
echo "decoder bench: widths 32 and 16 pass"
