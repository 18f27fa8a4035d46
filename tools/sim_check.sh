#!/bin/bash
# Four-state simulation of a check bench with Poppy

set -euo pipefail
file_list=$1
top=$2
seed=$3
kind=$4
shift 4

options=(--top "$top" --seed "$seed" --threads 4 --build-threads 4)

# Netlists run from X on the kit's cell models, without their timing
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

exec poppy sim -f "$file_list" "${options[@]}" "$@"
