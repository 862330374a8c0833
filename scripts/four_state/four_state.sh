#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

if [ $# != 4 ]; then
  echo "usage: four_state.sh NETLIST RTL_DIR KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

netlist=$1
rtl_dir=$2
kit=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
home=$(cd "$here/../.." && pwd)
time_limit=${SIM_TIME_LIMIT:-300}

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

# Check the inputs
[ -n "${NETLIST_SIM_COMMAND:-}" ] || fail "no simulator command for the netlist (NETLIST_SIM_COMMAND)"
[ -n "${RTL_SIM_COMMAND:-}" ] || fail "no simulator command for the RTL (RTL_SIM_COMMAND)"
# A level with another macro kind gives its model in SIM_MODELS.
models=("$home/sim/fakeram7_64x256.v" "$home/sim/fakeram_256x128.v" ${SIM_MODELS:-})
for file in "$netlist" "$rtl_dir/saponite_r2c.sv" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# List the sources of both runs
mkdir -p "$out/netlist" "$out/rtl"
rm -f "$out"/*/files.f "$out"/*/four_state.log
"$home/scripts/cell_models.sh" "$kit" "$out/cells" > "$out/cells.f" || fail "no cell models"
{
  cat "$out/cells.f"
  printf '%s\n' "${models[@]}"
} > "$out/models.f"
{
  cat "$out/models.f"
  echo "$netlist"
  echo "$here/four_state_tb.sv"
} > "$out/netlist/files.f"
{
  cat "$out/models.f"
  ls "$rtl_dir"/*.sv
  echo "$here/four_state_tb.sv"
} > "$out/rtl/files.f"

# Simulate one view and judge it by its exit and the testbench's verdict
failed=0
run() {
  local view=$1
  local folder=$2
  local command=$3
  local log=$out/$folder/four_state.log
  local status=0
  local start
  local seconds

  echo "four_state: simulating the $view, at most $time_limit s"
  start=$(date +%s)
  timeout "$time_limit" $command 2>&1 | tee "$log" || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" = 124 ]; then
    echo "four_state: $view FAILED, no result within $time_limit s"
  elif ! grep -q "^four_state: PASS" "$log"; then
    echo "four_state: $view FAILED, see $log (exit $status, $seconds s)"
  elif [ "$status" != 0 ]; then
    echo "four_state: $view FAILED, the simulator exited with $status after a pass, see $log"
  else
    echo "four_state: $view passed in $seconds s"
    return
  fi
  failed=$((failed + 1))
}

echo "four_state: netlist $netlist"
run netlist netlist "$NETLIST_SIM_COMMAND"
echo "four_state: RTL in $rtl_dir"
run RTL rtl "$RTL_SIM_COMMAND"

if [ "$failed" != 0 ]; then
  fail "$failed of 2 views have a control output unknown after reset"
fi
echo "four_state: passed"
