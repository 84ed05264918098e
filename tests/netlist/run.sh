#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

negative=${NETSIM_NEGATIVE:-0}
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
case "${1:-}" in
  scan|bist|reset|capture) checks=$1 ;;
  all) checks="scan bist reset capture" ;;
  *) echo "usage: $0 [--negative] <scan|bist|reset|capture|all> [netlist] [chains.rpt] (or NETSIM_NEGATIVE=1)"; exit 2 ;;
esac
netlist=${2:-build/orizaba/final/orizaba_chip.v}
report=${3:-build/orizaba/scan/scan_chains.rpt}
out=${NETSIM_DIR:-build/netsim}
limit=${NETSIM_TIMEOUT:-900}
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
here=tests/netlist
mkdir -p "$out"

# INPUTS
# Anything missing fails the checks that need it, never a skip.
problem=""
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null 2>&1 || problem="$problem, $tool not found"
done
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $netlist $models; do
  [ -s "$file" ] || problem="$problem, $file missing"
done
missing=0
for check in $checks; do
  reason=$problem
  if { [ $check = scan ] || [ $check = capture ]; } && [ ! -s "$report" ]; then
    reason="$reason, $report missing"
  fi
  if [ -n "$reason" ]; then
    echo "$check FAIL: cannot run: ${reason#, }"
    missing=1
  fi
done
[ $missing = 0 ] || exit 1

# CELL MODELS
cells="$out/sg13g2_stdcell_delayed.v"
if ! python3 $here/delayed_cells.py "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$cells" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  for check in $checks; do
    echo "$check FAIL: cannot write the delayed cell models"
  done
  exit 1
fi
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $cells $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# OpenROAD writes bus ports bit by bit.
ports=""
if grep -q '^ *input \\link_rx_data\[0\] *;' "$netlist"; then
  ports="-DSCALAR_PORTS"
fi

# ONE CHECK
# The result file holds PASS or FAIL with the run time and error count when the bench reached its
# verdict, else BROKEN and the reason.
run_check() {
  check=$1
  name=$check
  [ "$negative" = 1 ] && name=${check}_negative
  log="$out/$name.log"
  result="$out/$name.result"
  design=$netlist
  defines="-DFUNCTIONAL $ports"
  arguments=""
  start=$(date +%s)
  : > "$log"

  case $check in
    scan)
      if ! arguments=$(python3 $here/netlist_tool.py chains "$netlist" "$report" 2>> "$log"); then
        echo "BROKEN the netlist does not match $report ($(grep -m1 ERROR "$log"))" > "$result"
        return
      fi
      if [ "$negative" = 1 ]; then
        design="$out/scan_negative.v"
        python3 $here/netlist_tool.py remove-scan-flop "$netlist" "$design" >> "$log" 2>&1 || design=""
      fi
      ;;
    bist)
      [ "$negative" = 1 ] && defines="$defines -DSTUCK_BIT"
      ;;
    reset)
      if [ "$negative" = 1 ]; then
        design="$out/reset_negative.v"
        python3 $here/netlist_tool.py remove-reset "$netlist" link_tx_frame "$design" >> "$log" 2>&1 || design=""
      fi
      ;;
    capture)
      # The bench reads every flop's data input by name, in chain order, from a list made for this netlist.
      if ! python3 $here/netlist_tool.py capture-flops "$netlist" "$report" "$out/capture_flops.svh" >> "$log" 2>&1; then
        echo "BROKEN the chains of the netlist cannot be traced ($(grep -m1 ERROR "$log"))" > "$result"
        return
      fi
      if [ "$negative" = 1 ]; then
        design="$out/capture_negative.v"
        python3 $here/netlist_tool.py hold-scan-enable "$netlist" "$report" "$design" >> "$log" 2>&1 || design=""
      fi
      ;;
  esac
  if [ -z "$design" ]; then
    echo "BROKEN cannot write the faulty netlist ($(tail -n 1 "$log"))" > "$result"
    return
  fi

  # The kit's models draw "sorry: ifnone" for every flop; only the exit status counts.
  if ! iverilog -g2012 $defines -I $here -I $out -s ${check}_tb -o "$out/$name.vvp" \
      $here/${check}_tb.sv "$design" $models >> "$log" 2>&1; then
    echo "BROKEN the bench does not build" > "$result"
    return
  fi

  # Icarus before version 13 leaves the models' delayed clock and data nets undriven.
  if grep -q "will not be driven" "$log"; then
    echo "BROKEN $(command -v iverilog) leaves the cell models' delayed signals undriven" > "$result"
    return
  fi
  timeout $limit vvp -n "$out/$name.vvp" $arguments >> "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E "^(SCAN|BIST|RESET|CAPTURE) (PASS|FAIL)" "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    echo "BROKEN timed out after $limit s" > "$result"
  elif [ -z "$verdict" ]; then
    echo "BROKEN the simulation ended without a verdict (status $status)" > "$result"
  else
    errors=$(echo "$verdict" | sed -n 's/.*(\([0-9]*\) errors).*/\1/p')
    echo "$(echo "$verdict" | cut -d' ' -f2) $seconds ${errors:-0}" > "$result"
  fi
}

# RUNS
# The checks are independent, so they run side by side.
for check in $checks; do
  run_check $check &
done
wait

# VERDICTS
failed=0
for check in $checks; do
  name=$check
  [ "$negative" = 1 ] && name=${check}_negative
  log="$out/$name.log"
  result=$(cat "$out/$name.result" 2>/dev/null || echo "BROKEN no result")
  case $check in
    scan)
      summary=$(awk '/^CHAIN/ {n++; if (min == "" || $6 < min) min = $6; if ($6 > max) max = $6}
        END {if (n) printf "%d chains, measured lengths %d to %d", n, min, max}' "$log")
      expected="^ERROR chain [0-9]+ delivers the stream after" ;;
    bist)
      summary=$(grep "^RESULT" "$log" | sed 's/^RESULT //' | paste -sd '|' | sed 's/|/, /g')
      expected="^ERROR alarm is 1 at the end of BIST" ;;
    reset)
      summary="$(grep -Ec '^CONTROL .* known' "$log") of 6 control outputs known throughout"
      summary="$summary, $(grep -Ec '^DATA .* UNKNOWN' "$log") of 16 data pins unknown at times (not judged)"
      expected="^CONTROL link_tx_frame +UNKNOWN" ;;
    capture)
      summary=$(grep "^CAPTURE [0-9]* patterns" "$log" | sed 's/^CAPTURE //')
      expected="^ERROR chain 3 position [0-9]+ captured" ;;
  esac
  set -f
  set -- $result
  set +f
  if [ "$negative" = 0 ]; then
    case $1 in
      PASS) echo "$check PASS: $summary, $2 s" ;;
      FAIL) echo "$check FAIL: $3 errors, $summary, $2 s, see $log"; failed=1 ;;
      *) echo "$check FAIL: ${result#BROKEN }, see $log"; failed=1 ;;
    esac
  else
    # A negative run counts only when the bench ran and failed on the planted fault alone.
    case $1 in
      FAIL)
        if [ "$3" = 1 ] && grep -Eq "$expected" "$log"; then
          echo "$check negative case FAILED as expected, $2 s: $(grep -Em1 "$expected" "$log" | cut -c1-90)"
        else
          echo "$check negative FAIL: the bench found $3 errors, not the planted fault alone, see $log"
          failed=1
        fi ;;
      PASS) echo "$check negative FAIL: the bench passed on the faulty input, see $log"; failed=1 ;;
      *) echo "$check negative FAIL: ${result#BROKEN }, see $log"; failed=1 ;;
    esac
  fi
done
exit $failed
