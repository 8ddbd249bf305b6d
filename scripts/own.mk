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

OWN_ENV = env TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
OWN_OPENROAD = openroad -no_init -threads $(OWN_THREADS) -exit

.PHONY: own-checks own-utilization own-channels own-hold own-flat own-scan own-schedule own-power-sources own-cut-nets \
  own-reset-domains

# Every check runs, even after another has failed, and the target fails if any did.
own-checks:
	@status=0; \
	for check in own-utilization own-channels own-hold own-flat own-scan own-power-sources own-reset-domains; do \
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
