#!/bin/sh
# Scan shift run in Poppy: zero-delay cell functions, four states
set -u

if [ $# -lt 2 ]; then
  echo "usage: scan_shift_sim.sh FILE_LIST STREAM [+PLUSARG...]"
  exit 1
fi
list=$1
stream=$2
shift 2

poppy sim -f "$list" --top scan_shift_tb --timescale 1ns/1ps -nospecify -notimingchecks \
  --threads 4 --build-threads 4 --seed 1 "$@" > "$stream" 2>&1
