#!/usr/bin/env bash
# Clock gate checks on the RTL

set -euo pipefail

if [ $# != 3 ]; then
  echo "usage: gate_checks.sh SOURCE_DIR KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

fail() {
  echo "gate_checks: FAIL, $*"
  exit 1
}

[ -d "$1" ] || fail "missing $1"
source_dir=$(cd "$1" && pwd)
kit=$2
out=$3
time_limit=${SIM_TIME_LIMIT:-120}
saturation_limit=${SATURATION_TIME_LIMIT:-600}
banner=${GATE_BANNER:-gate checks: 11 unit gates and 97 bank gates}

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command (SIM_COMMAND)"
[ -n "${GATE_RUNS:-}" ] || fail "no runs given (GATE_RUNS)"
[ -n "${SIM_FAILURE:-}" ] || fail "no pattern of the simulator's failure messages (SIM_FAILURE)"
bench_list=$source_dir/tb/saponite_r2c_tb.f
for file in "$source_dir/rtl/saponite_r2c.sv" "$bench_list"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "r2c_gate_checks.sv" "$bench_list" || fail "the gate checker is not in $bench_list"
macros=("$source_dir"/sim/*.v)
[ -f "${macros[0]}" ] || fail "no macro models in $source_dir/sim"
cells=("$kit"/asap7sc7p5t_*.v)
[ -f "${cells[0]}" ] || fail "no cell models in $kit"
case " $GATE_RUNS " in
  *" saturation "*)
    [ -f "$source_dir/tb/r2c_saturation_tb.sv" ] || fail "the saturation run needs $source_dir/tb/r2c_saturation_tb.sv"
    [[ $SIM_COMMAND == *@TOP@* ]] || fail "the saturation run needs a simulator command with @TOP@"
    ;;
esac

# List the sources
# The clock gate and tie cells come from the kit's models, read as
# libraries. The bench's list names its files from the top of the source
# folder, so every run starts there. The saturation bench shares the list,
# and the checker finds it by the name given in R2C_GATE_BENCH.
mkdir -p "$out"
rm -f "$out"/*.log
{
  ls "$source_dir"/rtl/*.sv
  printf '%s\n' "${macros[@]}"
  printf -- '-v %s\n' "${cells[@]}"
  echo "-f $bench_list"
} > "$out/files.f"
{
  echo "+define+R2C_GATE_BENCH=r2c_saturation_tb"
  cat "$out/files.f"
  echo "$source_dir/tb/r2c_saturation_tb.sv"
} > "$out/files_saturation.f"
plusargs=()
if [ -n "${GATE_PERIOD_NS:-}" ]; then
  plusargs+=("+period_ns=$GATE_PERIOD_NS")
fi

# Run one test and judge its log
run() {
  local name=$1
  local log=$out/$name.log
  local status=0
  local start
  local seconds
  local reason=
  local command
  local limit=$time_limit
  local finished="^run $name finished"
  local passed="BENCH PASS"

  command=${SIM_COMMAND//@FILES@/$out/files.f}
  command=${command//@TOP@/saponite_r2c_tb}
  if [ "$name" = saturation ]; then
    command=${SIM_COMMAND//@FILES@/$out/files_saturation.f}
    command="${command//@TOP@/r2c_saturation_tb} +gate_saturation"
    limit=$saturation_limit
    finished="^saturation: RTL finished"
    passed="saturation: PASS"
  else
    command="$command +test=$name"
  fi

  start=$(date +%s)
  (cd "$source_dir" && timeout "$limit" $command "${plusargs[@]}") > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" = 124 ]; then
    reason="no result within $limit s"
  elif [ "$status" = 126 ] || [ "$status" = 127 ]; then
    reason="the simulator did not start (exit $status), see $log"
  elif grep -qE "BENCH FAIL|$SIM_FAILURE" "$log"; then
    reason=$(grep -m1 -E "BENCH FAIL|$SIM_FAILURE" "$log")
  elif ! grep -qxF "$banner" "$log" && [ "$status" != 0 ]; then
    reason="the simulator exited with $status before the gate checker reported, see $log"
  elif ! grep -qxF "$banner" "$log"; then
    reason="the gate checker did not report \"$banner\""
  elif ! grep -q "$finished" "$log"; then
    reason="the run did not finish"
  elif [ "$name" = saturation ] && ! grep -qxF "$passed" "$log"; then
    reason="the log holds no $passed"
  elif [ "$name" = saturation ] && ! grep -q "^gate checks: counter gates judged at saturation in" "$log"; then
    reason="the gate checker did not report the counters' saturation"
  elif [ "$name" != saturation ] && [ "$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)" != "$passed" ]; then
    reason="the log does not end in $passed"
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

echo "gate_checks: sources in $source_dir, logs in $out"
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
