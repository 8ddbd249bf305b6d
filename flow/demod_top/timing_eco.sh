#!/usr/bin/env bash
# SETUP ECO BY RESIZING (timing_eco.tcl), AFTER AN EXTRACTION IN A SESSION OF ITS OWN (extract.tcl)
# Usage: env ECO_INPUT=... ECO_OUTPUT=... ECO_DIR=... ECO_THREADS=N EXTRACT_RULES=... (and timing_eco.tcl's) timing_eco.sh
set -euo pipefail
here=$(dirname "$0")
EXTRACT_INPUT=$ECO_INPUT EXTRACT_PREFIX=$ECO_DIR/before openroad -no_init -threads "$ECO_THREADS" -exit "$here/extract.tcl"
ECO_SLOW_SPEF=$ECO_DIR/before.slow.spef ECO_FAST_SPEF=$ECO_DIR/before.fast.spef \
  openroad -no_init -threads "$ECO_THREADS" -exit "$here/timing_eco.tcl"
rm -f "$ECO_DIR"/before.slow.spef "$ECO_DIR"/before.fast.spef
