#!/usr/bin/env bash
# Netlist cell models
set -euo pipefail

out=${1:?usage: check_netlist_cells.sh OUT_DIR}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$out"
out=$(realpath "$out")

# copy each RVT model once a threshold
# The PDK models exist for RVT cells only, and the LVT and SLVT cells share
# their function, so the copies differ in the module names alone.
list=$out/cells.f
: > "$list"
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  [ -f "$file" ] || { echo "cells: no models in $models"; exit 1; }
  base=$(basename "$file" .v)
  for vt in R L SL; do
    copy=$out/${base}_$vt.v
    if [ "$vt" = R ]; then
      cp "$file" "$copy"
    else
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    fi
    echo "$copy" >> "$list"
  done
done

# give the tap, fill and decap cells empty models
physical=$out/physical.v
: > "$physical"
for lef in "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef; do
  sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\).*/\1/p' "$lef"
done | sort -u | while read -r cell; do
  printf 'module %s;\nendmodule\n' "$cell" >> "$physical"
done
[ -s "$physical" ] || { echo "cells: no tap, fill or decap cells in the LEFs"; exit 1; }
echo "$physical" >> "$list"
echo "cells: $(grep -c . "$list") model files in $out"
