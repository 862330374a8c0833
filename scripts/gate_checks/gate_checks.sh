#!/usr/bin/env bash
# Clock gate checks on the RTL

set -euo pipefail

if [ $# != 3 ]; then
  echo "usage: gate_checks.sh RTL_DIR KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

rtl_dir=$(cd "$1" && pwd)
kit=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
home=$(cd "$here/../.." && pwd)
time_limit=${SIM_TIME_LIMIT:-120}

fail() {
  echo "gate_checks: FAIL, $*"
  exit 1
}

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command (SIM_COMMAND)"
[ -n "${GATE_RUNS:-}" ] || fail "no runs given (GATE_RUNS)"
[ -n "${SIM_FAILURE:-}" ] || fail "no pattern of the simulator's failure messages (SIM_FAILURE)"
bench_list=$home/tb/saponite_r2c_tb.f
for file in "$rtl_dir/saponite_r2c.sv" "$bench_list" "$home/sim/fakeram7_64x256.v" "$home/sim/fakeram_256x128.v"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "r2c_gate_checks.sv" "$bench_list" || fail "the gate checker is not in $bench_list"
sequential=("$kit"/asap7sc7p5t_SEQ_RVT_*.v)
[ -f "${sequential[0]}" ] || fail "no sequential cell models in $kit"

# List the sources
# The clock gate cell comes from the kit's models, read as a library. The
# bench's list names its files from the top of the checkout, so every run
# starts there.
mkdir -p "$out"
rm -f "$out"/*.log
{
  ls "$rtl_dir"/*.sv
  echo "$home/sim/fakeram7_64x256.v"
  echo "$home/sim/fakeram_256x128.v"
  echo "-v ${sequential[0]}"
  echo "-f $bench_list"
} > "$out/files.f"
command=${SIM_COMMAND//@FILES@/$out/files.f}

# Run one test and judge its log
run() {
  local name=$1
  local log=$out/$name.log
  local status=0
  local start
  local seconds
  local reason=

  start=$(date +%s)
  (cd "$home" && timeout "$time_limit" $command +test="$name") > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" = 124 ]; then
    reason="no result within $time_limit s"
  elif [ "$status" = 126 ] || [ "$status" = 127 ]; then
    reason="the simulator did not start (exit $status), see $log"
  elif grep -qE "BENCH FAIL|$SIM_FAILURE" "$log"; then
    reason=$(grep -m1 -E "BENCH FAIL|$SIM_FAILURE" "$log")
  elif ! grep -q "^gate checks: 11 unit gates and 97 bank gates" "$log"; then
    reason="the gate checker did not report"
  elif ! grep -q "^run $name finished" "$log"; then
    reason="the run did not finish"
  elif [ "$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    reason="the log does not end in BENCH PASS"
  elif [ "$status" != 0 ]; then
    reason="the simulator exited with $status"
  fi
  if [ -n "$reason" ]; then
    echo "gate_checks: $name FAILED after $seconds s, $reason"
    failed=$((failed + 1))
  else
    echo "gate_checks: $name passed in $seconds s"
  fi
}

echo "gate_checks: RTL in $rtl_dir, logs in $out"
failed=0
total=0
for name in $GATE_RUNS; do
  run "$name"
  total=$((total + 1))
done

if [ "$failed" != 0 ]; then
  fail "$failed of $total runs failed"
fi
echo "gate_checks: all $total runs passed"
