#!/usr/bin/env bash
# Cycle counter saturation on the RTL and the routed netlist

set -euo pipefail

if [ $# != 3 ] && [ $# != 4 ]; then
  echo "usage: saturation.sh SOURCE_DIR [NETLIST] KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

fail() {
  echo "saturation: FAIL, $*"
  exit 1
}

[ -d "$1" ] || fail "missing $1"
source_dir=$(cd "$1" && pwd)
netlist=
if [ $# = 4 ]; then
  netlist=$2
  shift
fi
kit=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
home=$(cd "$here/../.." && pwd)
time_limit=${SIM_TIME_LIMIT:-600}

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command for the RTL (SIM_COMMAND)"
if [ -n "$netlist" ]; then
  [ -n "${NETLIST_SIM_COMMAND:-}" ] || fail "no simulator command for the netlist (NETLIST_SIM_COMMAND)"
  [ -f "$netlist" ] || fail "missing $netlist"
fi
bench=(model/r2c_model_pkg.sv tb/r2c_scoreboard_pkg.sv tb/r2c_agents_pkg.sv tb/r2c_bench_if.sv
       tb/r2c_tests_pkg.sv tb/r2c_axis_source.sv tb/r2c_axi_write_slave.sv tb/r2c_axil_master.sv
       tb/r2c_saturation_tb.sv)
for file in rtl/saponite_r2c.sv sim/fakeram7_64x256.v sim/fakeram_256x128.v "${bench[@]}"; do
  [ -f "$source_dir/$file" ] || fail "missing $source_dir/$file"
done

# List the models and the bench, shared by both runs
mkdir -p "$out/rtl" "$out/netlist"
rm -f "$out"/*/files.f "$out"/*/saturation.log "$out/netlist/r2c_saturation_flops.svh"
"$home/scripts/cell_models.sh" "$kit" "$out/cells" > "$out/cells.f" || fail "no cell models"
{
  cat "$out/cells.f"
  ls "$source_dir"/sim/*.v
} > "$out/models.f"
for file in "${bench[@]}"; do
  echo "$source_dir/$file"
done > "$out/bench.f"
{
  cat "$out/models.f"
  ls "$source_dir"/rtl/*.sv
  cat "$out/bench.f"
} > "$out/rtl/files.f"

# Find the counter flops in the netlist, and write their state probes and D pin forces
write_flops() {
  awk '
    $1 ~ /DFF|SDF/ && match($2, /^\\u_control\.(stall_cycles|job_cycles_low|job_cycles_high)\[[0-9]+\]/) {
      name = substr($2, 2)
      register = substr(name, 11, index(name, "[") - 11)
      bit = substr(name, index(name, "[") + 1) + 0
      if ((register, bit) in flop) { duplicate = duplicate " " name; next }
      flop[register, bit] = name
      count[register]++
    }
    END {
      width["stall_cycles"] = 32; width["job_cycles_low"] = 4; width["job_cycles_high"] = 28
      short["stall_cycles"] = "stall"; short["job_cycles_low"] = "job_low"; short["job_cycles_high"] = "job_high"
      if (duplicate != "") { print "saturation: two flops for one bit:" duplicate > "/dev/stderr"; exit 1 }
      for (register in width) {
        for (bit = 0; bit < width[register]; bit++) {
          if (!((register, bit) in flop)) {
            printf "saturation: no flop for %s[%d]\n", register, bit > "/dev/stderr"
            exit 1
          }
        }
        if (count[register] != width[register]) {
          printf "saturation: %d flops for the %d bits of %s\n", count[register], width[register], register > "/dev/stderr"
          exit 1
        }
      }
      print "// Counter flops of the netlist"
      split("stall_cycles job_cycles_low job_cycles_high", order, " ")
      for (i = 1; i <= 3; i++) {
        register = order[i]
        print ""
        for (bit = 0; bit < width[register]; bit++) {
          printf "  assign %s_state[%d] = ~dut.\\%s .QN;\n", short[register], bit, flop[register, bit]
        }
        printf "\n  task automatic force_%s();\n", short[register]
        for (bit = 0; bit < width[register]; bit++) {
          printf "    force dut.\\%s .D = %s_load[%d];\n", flop[register, bit], short[register], bit
        }
        print "  endtask"
        printf "\n  task automatic release_%s();\n", short[register]
        for (bit = 0; bit < width[register]; bit++) {
          printf "    release dut.\\%s .D;\n", flop[register, bit]
        }
        print "  endtask"
      }
    }
  ' "$netlist" > "$out/netlist/r2c_saturation_flops.svh"
}

if [ -n "$netlist" ]; then
  echo "saturation: finding the counter flops in $netlist"
  write_flops || fail "the counter flops of $netlist were not all found"
  {
    echo "+define+R2C_SATURATION_NETLIST"
    echo "+incdir+$out/netlist"
    cat "$out/models.f"
    echo "$netlist"
    cat "$out/bench.f"
  } > "$out/netlist/files.f"
fi

# Simulate one view and judge it by its exit and the testbench's verdict
failed=0
run() {
  local view=$1
  local command=${2//@FILES@/$out/$view/files.f}
  local log=$out/$view/saturation.log
  local status=0
  local start
  local seconds

  echo "saturation: simulating the $view, at most $time_limit s"
  start=$(date +%s)
  timeout "$time_limit" $command 2>&1 | tee "$log" || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" = 124 ]; then
    echo "saturation: $view FAILED, no result within $time_limit s"
  elif [ "$status" = 126 ] || [ "$status" = 127 ]; then
    echo "saturation: $view FAILED, the simulator did not start (exit $status)"
  elif ! grep -q "^saturation: PASS" "$log"; then
    echo "saturation: $view FAILED, see $log (exit $status, $seconds s)"
  elif [ -n "${SIM_FAILURE:-}" ] && grep -qE "$SIM_FAILURE" "$log"; then
    echo "saturation: $view FAILED, $(grep -m1 -E "$SIM_FAILURE" "$log")"
  elif [ "$status" != 0 ]; then
    echo "saturation: $view FAILED, the simulator exited with $status after a pass, see $log"
  else
    echo "saturation: $view passed in $seconds s"
    return
  fi
  failed=$((failed + 1))
}

echo "saturation: sources in $source_dir"
run rtl "$SIM_COMMAND"
if [ -n "$netlist" ]; then
  run netlist "$NETLIST_SIM_COMMAND"
else
  echo "saturation: no netlist given, the RTL alone was simulated"
fi

if [ "$failed" != 0 ]; then
  fail "$failed of $([ -n "$netlist" ] && echo 2 || echo 1) views failed"
fi
echo "saturation: passed"
