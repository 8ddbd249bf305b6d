# Igloolik-DEMOD build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
LEVELS := demod_lane demod_top

.PHONY: all ci check bench model-test cases signoff clean

all: signoff

# CHECKS RUN ON EVERY LANDING
ci:
	bash .ci/checks.sh

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

model-test:
	python3 model/run_tests.py

cases:
	python3 model/gen_cases.py

-include flow.mk
-include flow/demod_top/top.mk

clean:
	rm -rf build/*
-include scripts/own.mk
-include tb/tb.mk
