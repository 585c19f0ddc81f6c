#!/bin/bash
# Simulator command of the project's own checks
# simulate.sh FILELIST TOP [+PLUSARG ...]
# The run is four-state, with cell delays and timing checks off. The caller
# may set SIM_THREADS, SIM_SEED and SIM_DEFINES (names separated by spaces).
set -euo pipefail
file_list=$1
top=$2
shift 2
defines=()
for name in ${SIM_DEFINES:-}; do
    defines+=("+define+$name")
done
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" \
    "${defines[@]}" -f "$file_list" --top "$top" "$@"
