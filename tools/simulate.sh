#!/bin/bash
# usage: tools/simulate.sh TOP FILELIST LOG
# runs a four-state simulation of the sources in FILELIST, an option file in the usual -v and +define+ form
set -euo pipefail
top=$1
list=$2
log=$3

# sources without a timescale take the bench's 1ns/1ps
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "${SIMULATE_THREADS:-2}" --seed 1 > "$log" 2>&1
