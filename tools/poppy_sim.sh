#!/bin/sh
# Simulator run
#
# Compiles and runs one testbench in four states with the cell models'
# specify blocks off. The caller gives a file list, the top module and any
# plusargs. SIM_SEED and SIM_THREADS override the seed and thread count.
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 FILELIST TOP [PLUSARG...]" >&2
  exit 2
fi
filelist=$1
top=$2
shift 2

exec "${POPPY:-poppy}" sim -f "$filelist" --top "$top" \
  --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" -nospecify "$@"
