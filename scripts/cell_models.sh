#!/usr/bin/env bash
# Cell models for gate-level simulation

set -euo pipefail

if [ $# != 2 ]; then
  echo "usage: cell_models.sh KIT_MODEL_DIR OUT_DIR" >&2
  exit 1
fi

kit=$1
out=$2

# Check the kit's models
models=("$kit"/asap7sc7p5t_*.v)
if [ ! -f "${models[0]}" ]; then
  echo "cell_models: no cell models in $kit" >&2
  exit 1
fi

# Write LVT and SLVT copies of the RVT models, and print every model file.
# The kit ships models of the RVT cells alone, and the three flavors of a
# cell differ only in timing.
mkdir -p "$out"
for model in "${models[@]}"; do
  echo "$model"
  for flavor in L SL; do
    copy=$out/$(basename "$model" .v)_$flavor.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$copy"
    echo "$copy"
  done
done
