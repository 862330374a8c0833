#!/usr/bin/env bash
# Clock gate mutants

set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: gate_mutants.sh SOURCE_DIR KIT_MODEL_DIR OUT_DIR CASE_DIR..." >&2
  exit 1
fi

fail() {
  echo "gate_mutants: FAIL, $*"
  exit 1
}

[ -d "$1" ] || fail "missing $1"
source_dir=$(cd "$1" && pwd)
kit=$2
out=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)

# Check the inputs
[ -n "${GATE_RUNS:-}" ] || fail "no runs given (GATE_RUNS)"
for folder in rtl model tb sim; do
  [ -d "$source_dir/$folder" ] || fail "missing $source_dir/$folder"
done
[ -f "$source_dir/rtl/saponite_r2c.sv" ] || fail "missing $source_dir/rtl/saponite_r2c.sv"
patches=()
for cases in "$@"; do
  found=("$cases"/*.patch)
  [ -f "${found[0]}" ] || fail "no patches in $cases"
  patches+=("${found[@]}")
done
command -v patch > /dev/null || fail "patch is not installed"

# Copy the sources into a folder of their own
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/src"
  cp -r "$source_dir"/rtl "$source_dir"/model "$source_dir"/tb "$source_dir"/sim "$out/$1/src/"
}

# Run the unchanged copy first
# A mutant only counts when the same runs pass without it.
mkdir -p "$out"
copy original
echo "gate_mutants: unchanged sources from $source_dir"
if ! "$here/gate_checks.sh" "$out/original/src" "$kit" "$out/original/runs" > "$out/original/gate_checks.log"; then
  sed 's/^/  /' "$out/original/gate_checks.log"
  fail "the unchanged sources fail the gate checks"
fi
echo "gate_mutants: unchanged sources passed every run"

# Apply each patch to a fresh copy and run the gate checks on it
# Only a failure that the gate checker prints catches a mutant. Other
# failures are counted in the report but not taken, so that every mutant
# caught here is one that the gate rules see.
gate_failure="^BENCH FAIL (gate |idle window |result bank )"
survivors=0
for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  echo "gate_mutants: $name ($(head -n 1 "$file"))"
  copy "$name"
  if ! patch -p1 -s --batch --forward -d "$out/$name/src" < "$file" > "$out/$name/patch.log" 2>&1; then
    echo "gate_mutants: $name FAILED, the patch does not apply, see $out/$name/patch.log"
    survivors=$((survivors + 1))
    continue
  fi
  if diff -rq "$out/original/src" "$out/$name/src" > /dev/null; then
    echo "gate_mutants: $name FAILED, the patch leaves the sources as they are"
    survivors=$((survivors + 1))
    continue
  fi

  "$here/gate_checks.sh" "$out/$name/src" "$kit" "$out/$name/runs" > "$out/$name/gate_checks.log" || true
  failed_runs=$(grep -c " FAILED " "$out/$name/gate_checks.log" || true)
  caught_by=()
  for run in $GATE_RUNS; do
    if grep -qE "$gate_failure" "$out/$name/runs/$run.log" 2> /dev/null; then
      caught_by+=("$run")
    fi
  done
  if [ ${#caught_by[@]} = 0 ]; then
    echo "gate_mutants: $name SURVIVED, no gate check failed ($failed_runs runs failed on other checks)"
    survivors=$((survivors + 1))
    continue
  fi
  first=${caught_by[0]}
  echo "gate_mutants: $name caught in ${#caught_by[@]} runs by the gate checks (${caught_by[*]})," \
       "$failed_runs runs failed in all"
  echo "gate_mutants:   first in $first: $(grep -m1 -E "$gate_failure" "$out/$name/runs/$first.log")"
done

if [ "$survivors" != 0 ]; then
  fail "$survivors of ${#patches[@]} mutants survived"
fi
echo "gate_mutants: all ${#patches[@]} mutants caught"
