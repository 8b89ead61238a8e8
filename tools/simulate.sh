#!/bin/sh
# Four-state simulation of a bench
set -e

filelist=$1
top=$2
shift 2

# Leave out specify blocks: the kit's cell models then run at zero delay, and their timing checks would
# need an SDF to mean anything
exec "${POPPY:-poppy}" sim -f "$filelist" --top "$top" --seed 1 -nospecify --threads "${THREADS:-4}" "$@"
