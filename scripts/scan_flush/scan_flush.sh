#!/usr/bin/env bash
# Scan flush of the routed netlist

set -euo pipefail

if [ $# != 4 ]; then
  echo "usage: scan_flush.sh NETLIST CHAIN_FILE KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

netlist=$1
chains=$2
kit=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
home=$(cd "$here/../.." && pwd)
time_limit=${SIM_TIME_LIMIT:-600}

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command (SIM_COMMAND)"
# A level with another macro kind gives its model in SIM_MODELS.
models=("$home/sim/fakeram7_64x256.v" "$home/sim/fakeram_256x128.v" ${SIM_MODELS:-})
for file in "$netlist" "$chains" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains $chains"

mkdir -p "$out"
rm -f "$out/scan_flush.log" "$out/scan_flush_probes.sv" "$out/files.f"

# Probe every listed flop's output, by chain and position
echo "scan_flush: writing a probe for every listed flop"
awk '
  $1 == "chain" { chain = $2; position = 0; if ($6 > longest) longest = $6; next }
  /^#/ || NF == 0 || $1 == "end" { next }
  { position++; line[++lines] = sprintf("  assign stage[%d][%d] = scan_flush_tb.dut.\\%s .QN;", chain, position, $1) }
  END {
    print "// Scan flop probes"
    print ""
    print "module scan_flush_probes;"
    print ""
    printf "  wire [%d:1] stage [16];\n\n", longest
    for (i = 1; i <= lines; i++) print line[i]
    print ""
    print "endmodule"
  }
' "$chains" > "$out/scan_flush_probes.sv"

# List the sources
"$home/scripts/cell_models.sh" "$kit" "$out/cells" > "$out/cells.f" || fail "no cell models"
{
  cat "$out/cells.f"
  printf '%s\n' "${models[@]}"
  echo "$netlist"
  echo "$out/scan_flush_probes.sv"
  echo "$here/scan_flush_tb.sv"
} > "$out/files.f"

# Simulate
echo "scan_flush: simulating, at most $time_limit s"
start=$(date +%s)
status=0
timeout "$time_limit" $SIM_COMMAND "+chains=$chains" 2>&1 | tee "$out/scan_flush.log" || status=$?
seconds=$(( $(date +%s) - start ))

# Judge the run by its exit and the testbench's own verdict
if [ "$status" = 124 ]; then
  fail "no result within $time_limit s"
elif ! grep -q "^scan_flush: PASS" "$out/scan_flush.log"; then
  fail "see $out/scan_flush.log (exit $status, $seconds s)"
elif [ "$status" != 0 ]; then
  fail "the simulator exited with $status after a pass, see $out/scan_flush.log"
fi
echo "scan_flush: passed in $seconds s"
