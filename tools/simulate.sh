#!/usr/bin/env bash
# One run of the four-state simulator: simulate.sh FILELIST TOP SEED [netlist] [threads=N] [define=NAME] [+plusarg ...]
set -u

if [ $# -lt 3 ]; then
  echo "simulate.sh: need FILELIST TOP SEED" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3

options=()
for argument in "$@"; do
  case "$argument" in
    netlist) options+=(-nospecify) ;;
    threads=*) options+=(--threads "${argument#threads=}") ;;
    define=*) options+=("+define+${argument#define=}") ;;
    +*) options+=("$argument") ;;
    *) echo "simulate.sh: unknown argument $argument" >&2 ; exit 2 ;;
  esac
done

exec "${SIM_EXE:-poppy}" sim -f "$files" --top "$top" --seed "$seed" "${options[@]}"
