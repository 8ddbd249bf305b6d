# OWN CHECKS
# What the sign-off command does not measure. Each target reads the builds named here and fails when one is
# missing; every default can be overridden on make's command line.
OWN_BUILD ?= build/own
OWN_THREADS ?= 2
OWN_LANE_START ?= build/flow_lane/floorplan.odb
OWN_LANE_FINAL ?= build/flow_lane/final.odb
OWN_TOP_START ?= build/flow_top/floorplan.odb
OWN_TOP_FINAL ?= build/flow_top/final.odb
OWN_LANE_SIGNOFF ?= build/signoff/demod_lane
OWN_TOP_SIGNOFF ?= build/signoff/demod_top
OWN_LANE_NETLIST ?= $(OWN_LANE_SIGNOFF)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

OWN_LANE_GDS ?= build/flow_lane/demod_lane.gds
OWN_TOP_GDS ?= build/flow_top/final.gds
OWN_ANTENNA_THREADS ?= 8

OWN_ENV = env TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
OWN_OPENROAD = openroad -no_init -threads $(OWN_THREADS) -exit

.PHONY: own-checks own-utilization own-channels own-hold own-flat own-scan own-schedule own-power-sources own-cut-nets \
  own-reset-domains own-antenna antenna-strict-test

# Every check runs, even after another has failed, and the target fails if any did.
own-checks:
	@status=0; \
	for check in own-utilization own-channels own-hold own-flat own-scan own-power-sources own-reset-domains \
	  own-antenna; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

own-utilization:
	@status=0; \
	$(OWN_ENV) LEVEL=demod_lane START_ODB=$(OWN_LANE_START) FINAL_ODB=$(OWN_LANE_FINAL) \
	  $(OWN_OPENROAD) scripts/utilization.tcl || status=1; \
	$(OWN_ENV) LEVEL=demod_top START_ODB=$(OWN_TOP_START) FINAL_ODB=$(OWN_TOP_FINAL) \
	  $(OWN_OPENROAD) scripts/utilization.tcl || status=1; \
	exit $$status

own-channels:
	$(OWN_ENV) TOP_ODB=$(OWN_TOP_FINAL) $(OWN_OPENROAD) scripts/channels.tcl

own-hold:
	@status=0; \
	$(OWN_ENV) LEVEL=demod_lane FINAL_ODB=$(OWN_LANE_FINAL) $(OWN_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	$(OWN_ENV) LEVEL=demod_top FINAL_ODB=$(OWN_TOP_FINAL) $(OWN_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

# Signal nets across upright cuts of the top's band every OWN_CUT_STEP um, a measure and not a check.
OWN_CUT_STEP ?= 100
own-cut-nets:
	$(OWN_ENV) TOP_ODB=$(OWN_TOP_FINAL) CUT_STEP=$(OWN_CUT_STEP) $(OWN_OPENROAD) scripts/cut_nets.tcl

.PHONY: integration-figures
integration-figures:
	$(OWN_ENV) TOP_ODB=$(OWN_TOP_FINAL) LANE_ODB=$(OWN_LANE_FINAL) LANE_LEF=$(HANDOFF_LANE_VIEWS)/demod_lane.lef \
	  TOP_LEF=$(HANDOFF_OUT)/lef/demod_top.lef $(OWN_OPENROAD) scripts/integration_figures.tcl

# The IR drop feed points of both sign-off configurations against those that the top's final database gives.
own-power-sources:
	@mkdir -p $(OWN_BUILD); status=0; \
	$(OWN_ENV) FINAL_ODB=$(OWN_TOP_FINAL) $(OWN_OPENROAD) flow/demod_top/power_sources.tcl > $(OWN_BUILD)/power_top.txt || status=1; \
	python3 scripts/check_power_sources.py --printed $(OWN_BUILD)/power_top.txt --config signoff/demod_top.toml || status=1; \
	$(OWN_ENV) TOP_ODB=$(OWN_TOP_FINAL) $(OWN_OPENROAD) flow/demod_lane/power_sources.tcl > $(OWN_BUILD)/power_lane.txt || status=1; \
	python3 scripts/check_power_sources.py --printed $(OWN_BUILD)/power_lane.txt --config signoff/demod_lane.toml || status=1; \
	exit $$status

# Reset-domain crossings of the flattened RTL. This check reads no build, and OWN_RESET_RTL selects another copy
# of the RTL.
OWN_RESET_RTL ?= rtl
OWN_RESET_DIR ?= $(OWN_BUILD)/reset_domains

own-reset-domains:
	python3 scripts/check_reset_domains.py --rtl $(OWN_RESET_RTL) --out $(OWN_RESET_DIR) \
	  --liberty $(OWN_CELL_LIB) --sram-liberty $(OWN_SRAM_LIB)

OWN_FLAT_ENV = $(OWN_ENV) TOP_NETLIST=$(abspath $(OWN_TOP_NETLIST)) LANE_NETLIST=$(abspath $(OWN_LANE_NETLIST)) \
  TOP_PARASITICS=$(abspath $(OWN_TOP_SIGNOFF))/parasitics LANE_PARASITICS=$(abspath $(OWN_LANE_SIGNOFF))/parasitics \
  FLAT_OUT=$(OWN_BUILD)/flat

own-flat:
	$(OWN_FLAT_ENV) sta -no_init -exit scripts/flat_timing.tcl

# The same run, which also writes the achieved offsets into the clock schedule.
own-schedule:
	$(OWN_FLAT_ENV) SCHEDULE_DOC=doc/clock_schedule.rst sta -no_init -exit scripts/flat_timing.tcl

own-scan:
	@status=0; \
	python3 scripts/scan_shift.py lane --lane $(OWN_LANE_NETLIST) --out $(OWN_BUILD)/scan_lane \
	  --liberty $(OWN_CELL_LIB) --sram-liberty $(OWN_SRAM_LIB) --threads $(OWN_THREADS) || status=1; \
	python3 scripts/scan_shift.py top --lane $(OWN_LANE_NETLIST) --top $(OWN_TOP_NETLIST) --out $(OWN_BUILD)/scan_top \
	  --liberty $(OWN_CELL_LIB) --sram-liberty $(OWN_SRAM_LIB) --threads $(OWN_THREADS) || status=1; \
	exit $$status

-include scripts/exceptions.mk

# STRICT ANTENNA CHECK
# The kit's antenna rules on each level's GDS, with a diode or driver counted only from the metal that joins it
# (antenna_strict.py, which writes its deck from the kit's into the build folder). The faulty gates are named from
# the routed databases (antenna_names.py). The top's GDS holds the lanes' and SRAMs' metal and gates, and its run
# takes over half an hour. Reports in build/own/antenna_<level>/antenna_strict.rpt.
own_antenna = python3 scripts/antenna_strict.py --gds $(2) --top $(1) --out $(OWN_BUILD)/antenna_$(1) --deck-only \
    --threads $(OWN_ANTENNA_THREADS) && \
  $(OWN_ENV) $(OWN_OPENROAD) -python scripts/antenna_names.py --gates $(OWN_BUILD)/antenna_$(1)/gates.json \
    --odb $(3) $(4) --out $(OWN_BUILD)/antenna_$(1)/names.json && \
  python3 scripts/antenna_strict.py --gds $(2) --top $(1) --out $(OWN_BUILD)/antenna_$(1) --reuse-report \
    --names-json $(OWN_BUILD)/antenna_$(1)/names.json
own-antenna:
	@status=0; \
	{ $(call own_antenna,demod_lane,$(OWN_LANE_GDS),$(OWN_LANE_FINAL),); } || status=1; \
	{ $(call own_antenna,demod_top,$(OWN_TOP_GDS),$(OWN_TOP_FINAL),--lane-odb $(OWN_LANE_FINAL)); } || status=1; \
	exit $$status

# The check on four small layouts (antenna_test_layouts.py), two of which it must find faulty: a long Metal4 wire
# on a gate, and the same wire with a diode that only Metal5 joins.
antenna-strict-test:
	@mkdir -p $(OWN_BUILD)/antenna_test; \
	python3 scripts/antenna_test_layouts.py $(OWN_BUILD)/antenna_test > $(OWN_BUILD)/antenna_test/expected.txt || exit 1; \
	[ $$(wc -l < $(OWN_BUILD)/antenna_test/expected.txt) -eq 4 ] || exit 1; \
	status=0; \
	while read name verdict; do \
	  python3 scripts/antenna_strict.py --gds $(OWN_BUILD)/antenna_test/$$name.gds --top $$name \
	    --out $(OWN_BUILD)/antenna_test/$$name --threads 2 --expect $$verdict > $(OWN_BUILD)/antenna_test/$$name.log 2>&1 \
	    && echo "antenna-strict-test: $$name $$verdict as expected" \
	    || { echo "antenna-strict-test: $$name not $$verdict"; cat $(OWN_BUILD)/antenna_test/$$name.log; status=1; }; \
	done < $(OWN_BUILD)/antenna_test/expected.txt; \
	exit $$status
