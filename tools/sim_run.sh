#!/bin/sh
# Simulator call for the scan shift and reset X checks
#
# sim_run.sh rtl|gate TOP FILELIST [+plusarg ...]
# Gate runs take the kit's models without their specify blocks, so every cell is zero-delay.

set -e

mode=$1
top=$2
filelist=$3
shift 3

threads=${SIM_THREADS:-4}

case "$mode" in
  rtl)  options="" ;;
  gate) options="-nospecify" ;;
  *)    echo "sim_run.sh: mode must be rtl or gate" >&2; exit 2 ;;
esac

exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --threads "$threads" \
  --build-threads "$threads" $options "$@"
