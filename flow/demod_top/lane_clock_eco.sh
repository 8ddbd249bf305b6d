#!/usr/bin/env bash
# LANE CLOCK BALANCE ROUNDS (lane_clock_eco.tcl)
# Each round measures the routed database in one session and, if a lane arrives early, puts buffers in and routes
# them in a second. The last round only measures. The database of the last round applied is written as ECO_OUTPUT.
# Usage: env ECO_INPUT=... ECO_OUTPUT=... ECO_DIR=... ECO_ROUNDS=N ECO_THREADS=N (and lane_clock_eco.tcl's) lane_clock_eco.sh
set -euo pipefail
script=$(dirname "$0")/lane_clock_eco.tcl
current=$ECO_INPUT
for round in $(seq 1 "$ECO_ROUNDS"); do
  plan=$ECO_DIR/plan_$round.txt
  ECO_STEP=measure ECO_ROUND=$round ECO_PLAN=$plan ECO_INPUT=$current \
    openroad -no_init -threads "$ECO_THREADS" -exit "$script"
  if [ ! -s "$plan" ]; then
    echo "lane_clock_eco: round $round, no lane early enough for another buffer"
    break
  fi
  if [ "$round" -eq "$ECO_ROUNDS" ]; then
    echo "lane_clock_eco: the lanes are still apart after $ECO_ROUNDS rounds (plan_$round.txt)"
    break
  fi
  ECO_STEP=apply ECO_ROUND=$round ECO_PLAN=$plan ECO_INPUT=$current ECO_OUTPUT=$ECO_DIR/round_$round.odb \
    openroad -no_init -threads "$ECO_THREADS" -exit "$script"
  current=$ECO_DIR/round_$round.odb
done
cp "$current" "$ECO_OUTPUT"
