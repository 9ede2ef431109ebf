#!/usr/bin/env bash
# One bench run of the lockstep comparison, on the simulator
# usage: lockstep_sim.sh RUN_DIR TOP SOURCES MODELS PLUSARG...
# SOURCES and MODELS are files with one path a line. The run's log is RUN_DIR/sim.log.
set -uo pipefail

run=$1
top=$2
sources=$3
models=$4
shift 4
mkdir -p "$run"

{ cat "$sources"; sed 's/^/-v /' "$models"; } > "$run/files.f"

# Every flop and memory starts unknown, as in the bench runs with the unit checks, so the other simulator's
# random-start plusargs are dropped.
plusargs=()
for word in "$@"; do
  case $word in
    +verilator+*) ;;
    *) plusargs+=("$word") ;;
  esac
done

# exec keeps the run in the caller's process group, so that the caller can stop it.
exec timeout "${LOCKSTEP_TIMEOUT_S:-300}" poppy sim -f "$run/files.f" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 1 "${plusargs[@]}" > "$run/sim.log" 2>&1
