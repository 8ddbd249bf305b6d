#!/usr/bin/env bash
# ELECTRICAL ECO ROUNDS (electrical_eco.tcl)
# Each round measures the routed database in one session and, if a net misses a limit, puts buffers in and routes
# them in a second. The last round only measures. The database of the last round applied is written as ECO_OUTPUT.
# Usage: env ECO_INPUT=... ECO_OUTPUT=... ECO_DIR=... ECO_ROUNDS=N ECO_THREADS=N (and electrical_eco.tcl's) electrical_eco.sh
set -euo pipefail
script=$(dirname "$0")/electrical_eco.tcl
current=$ECO_INPUT
for round in $(seq 1 "$ECO_ROUNDS"); do
  plan=$ECO_DIR/plan_$round.txt
  ECO_STEP=measure ECO_ROUND=$round ECO_PLAN=$plan ECO_INPUT=$current \
    openroad -no_init -threads "$ECO_THREADS" -exit "$script"
  if [ ! -s "$plan" ]; then
    echo "electrical_eco: round $round, no net misses a limit"
    break
  fi
  if [ "$round" -eq "$ECO_ROUNDS" ]; then
    echo "electrical_eco: nets still miss a limit after $ECO_ROUNDS rounds (plan_$round.txt)"
    break
  fi
  ECO_STEP=apply ECO_ROUND=$round ECO_PLAN=$plan ECO_INPUT=$current ECO_OUTPUT=$ECO_DIR/round_$round.odb \
    openroad -no_init -threads "$ECO_THREADS" -exit "$script"
  current=$ECO_DIR/round_$round.odb
done
cp "$current" "$ECO_OUTPUT"
