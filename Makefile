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
-include flow/handoff.mk

# FULL BUILD AND SIGN-OFF
# Each level from its sources to GDS and its views, the router's check of the top's final database, the sign-off
# command on each, the project's own checks, and the hand-off views (build/handoff).
# It takes hours, so start it in the background. The top's synthesis and placement read only the abstract of the
# placed lane, so they run beside the lane's back end (output in build/signoff/top_place.log); the lane's sign-off
# runs beside the top's back end, which reads only the lane's views (output in build/signoff/demod_lane.log). Every
# part runs even after one has failed, and the time goes to build/signoff.time. Each sign-off run writes its
# figures to runs/signoff.csv (SIGNOFF_FLAGS).
SIGNOFF_FLAGS ?= --record
signoff:
	@mkdir -p build/signoff; start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory lane-abstract || status=1; \
	$(MAKE) --no-print-directory top-place > build/signoff/top_place.log 2>&1 & top_place=$$!; \
	$(MAKE) --no-print-directory lane || status=1; \
	wait $$top_place || status=1; \
	cat build/signoff/top_place.log; \
	echo "make signoff: top placed at $$(( $$(stat -c %Y build/signoff/top_place.log) - start )) s"; \
	$(SIGNOFF) run signoff/demod_lane.toml $(SIGNOFF_FLAGS) > build/signoff/demod_lane.log 2>&1 & lane_signoff=$$!; \
	$(MAKE) --no-print-directory top-routed || status=1; \
	$(MAKE) --no-print-directory top-check-routing || status=1; \
	wait $$lane_signoff || status=1; \
	cat build/signoff/demod_lane.log; \
	echo "make signoff: lane signed off at $$(( $$(stat -c %Y build/signoff/demod_lane.log) - start )) s"; \
	$(SIGNOFF) run signoff/demod_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory reset-step || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit status $$status" | tee build/signoff.time; \
	exit $$status

clean:
	rm -rf build/*
-include scripts/own.mk
-include tb/tb.mk
