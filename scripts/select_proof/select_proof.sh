#!/usr/bin/env bash
# One-hot slot selects of the ingress window
# Proves, from a start of zeros with every input free and the kit's clock
# gates modelled as a latch and an AND, that each lane's copy of the window
# pointer and the new and held slot selects formed from it have at most one
# bit set in every reachable state. Then proves the same of a copy of the
# sources changed by each case in CASE_DIR, which must fail, so that the
# proof is seen to read the pointer. An undecided or cut-off proof fails.

set -euo pipefail

if [ $# != 3 ]; then
  echo "usage: select_proof.sh SOURCE_DIR CASE_DIR OUT_DIR" >&2
  exit 1
fi

fail() {
  echo "select_proof: FAIL, $*"
  exit 1
}

source_dir=$(cd "$1" && pwd)
case_dir=$(cd "$2" && pwd)
out=$3
here=$(cd "$(dirname "$0")" && pwd)
time_limit=${PROOF_TIME_LIMIT:-600}
command -v sby > /dev/null || fail "sby is not on the path"
for file in rtl/r2c_ingress.sv rtl/r2c_clock_gate.sv; do
  [ -f "$source_dir/$file" ] || fail "missing $source_dir/$file"
done
rm -rf "$out"
mkdir -p "$out"

# Write the proof's task for one copy of the sources and run it
# $1 task name, $2 source folder; prints PASS, FAIL or the error
prove() {
  local name=$1 sources=$2
  cat > "$out/$name.sby" <<TASK
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top r2c_ingress r2c_ingress.sv r2c_clock_gate.sv icg_model.sv select_check.sv
prep -top r2c_ingress
setundef -zero -init

[files]
$sources/rtl/r2c_ingress.sv
$sources/rtl/r2c_clock_gate.sv
$here/icg_model.sv
$here/select_check.sv
TASK
  (cd "$out" && timeout "$time_limit" sby -f "$name.sby" > "$name.log" 2>&1) || true
  if grep -q "DONE (PASS, rc=0)" "$out/$name.log"; then
    echo PASS
  elif grep -q "DONE (FAIL, rc=2)" "$out/$name.log"; then
    echo FAIL
  else
    echo "no verdict, see $out/$name.log"
  fi
}

# The sources as they are
verdict=$(prove sources "$source_dir")
echo "select_proof: sources $verdict"
[ "$verdict" = PASS ] || fail "the slot selects of $source_dir were not proved one-hot"
asserts=$(sed -n 's/^ *\([0-9]*\) *\$check$/\1/p' "$out/sources/model/design.log" | tail -1)
[ "${asserts:-0}" = 96 ] || fail "expected 96 assertions (32 lanes, 3 selects), read ${asserts:-none}"

# Every case must fail the proof
cases=("$case_dir"/*.patch)
[ -f "${cases[0]}" ] || fail "no cases in $case_dir"
for case in "${cases[@]}"; do
  name=$(basename "$case" .patch)
  copy=$out/copy_$name
  mkdir -p "$copy/rtl"
  cp "$source_dir/rtl/r2c_ingress.sv" "$source_dir/rtl/r2c_clock_gate.sv" "$copy/rtl/"
  patch -s -p1 -d "$copy" < "$case" || fail "case $name does not apply"
  verdict=$(prove "case_$name" "$copy")
  echo "select_proof: case $name ($(head -1 "$case")) $verdict"
  [ "$verdict" = FAIL ] || fail "case $name was not caught"
done
echo "select_proof: PASS, the sources proved and ${#cases[@]} case(s) caught"
