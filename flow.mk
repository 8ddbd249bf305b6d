# LANE FLOW SETTINGS
# OpenROAD runs on at most eight threads, pinned here and passed to every stage.
FLOW_THREADS ?= 8
LANE_BUILD ?= build/flow_lane
LANE_BUILD_DIR = $(abspath $(LANE_BUILD))
LANE_FLOW = flow/demod_lane
LANE_RTL = rtl/demod_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = constraints/demod_lane.func.sdc constraints/demod_lane.shift.sdc
LANE_TCL = $(LANE_FLOW)/setup.tcl
LANE_RC = flow/rc.tcl
STAGE = flow/stage.sh

LANE_ENV = env LANE_BUILD=$(LANE_BUILD_DIR) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u)
LANE_OPENROAD = $(LANE_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit

ORFS_LANE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)
ORFS_LANE_RESULTS = $(LANE_BUILD_DIR)/orfs/results/ihp-sg13g2/demod_lane/base

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-placed lane-place lane-timing lane-checks lane-early \
  lane-abstract lane-abstract-cts lane-trial lane-stitch lane-cts lane-grt lane-route lane-final lane-gds lane-views lane

# SYNTHESIS
lane-synth:
	@$(STAGE) $(LANE_BUILD)/synth.odb $(LANE_RTL) $(LANE_FLOW)/config.mk constraints/demod_lane.func.sdc -- \
	  sh -c '$(ORFS_LANE) WORK_HOME=$(LANE_BUILD_DIR)/orfs clean_synth synth && \
	    cp $(ORFS_LANE_RESULTS)/1_synth.odb $(LANE_BUILD_DIR)/synth.odb && \
	    cp $(ORFS_LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD_DIR)/synth.v && \
	    cp $(LANE_BUILD_DIR)/orfs/reports/ihp-sg13g2/demod_lane/base/synth_stat.txt $(LANE_BUILD_DIR)/synth_stat.txt'

# OWN STAGES
lane-floorplan: lane-synth
	@$(STAGE) $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/synth.odb $(LANE_TCL) $(LANE_FLOW)/floorplan.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_OPENROAD) $(LANE_FLOW)/floorplan.tcl

lane-scan: lane-floorplan
	@$(STAGE) $(LANE_BUILD)/scan.odb $(LANE_BUILD)/floorplan.odb $(LANE_TCL) $(LANE_FLOW)/scan.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_OPENROAD) $(LANE_FLOW)/scan.tcl

lane-pdn: lane-scan
	@$(STAGE) $(LANE_BUILD)/pdn.odb $(LANE_BUILD)/scan.odb $(LANE_TCL) $(LANE_FLOW)/pdn.tcl \
	  -- $(LANE_OPENROAD) $(LANE_FLOW)/pdn.tcl

lane-placed: lane-pdn
	@$(STAGE) $(LANE_BUILD)/placed.odb $(LANE_BUILD)/pdn.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/diodes.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_OPENROAD) $(LANE_FLOW)/place.tcl

lane-timing: lane-placed
	@$(STAGE) $(LANE_BUILD)/demod_lane_placed.png $(LANE_BUILD)/placed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/timing.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_OPENROAD) $(LANE_FLOW)/timing.tcl

# PLACED ABSTRACT
# LEF and Liberty of the placed lane, with ideal clocks, for the top's floorplan and placement until the lane is routed.
lane-abstract: lane-placed
	@$(STAGE) $(LANE_BUILD)/abstract/demod_lane_slow.lib $(LANE_BUILD)/placed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/abstract.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) ABSTRACT_CORNER=slow openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/abstract.tcl
	@$(STAGE) $(LANE_BUILD)/abstract/demod_lane_fast.lib $(LANE_BUILD)/placed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/abstract.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) ABSTRACT_CORNER=fast openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/abstract.tcl
	@$(STAGE) $(LANE_BUILD)/abstract/demod_lane_typ.lib $(LANE_BUILD)/placed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/abstract.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) ABSTRACT_CORNER=typ openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/abstract.tcl

# CLOCK-TREE ABSTRACT
# The same views from the lane with its clock tree, whose latency the top's tree is balanced against until the
# routed lane's views exist.
lane-abstract-cts: lane-cts
	@for corner in slow fast typ; do \
	  $(STAGE) $(LANE_BUILD)/abstract_cts/demod_lane_$$corner.lib $(LANE_BUILD)/cts.odb $(LANE_TCL) $(LANE_RC) \
	    $(LANE_FLOW)/abstract.tcl constraints/demod_lane.func.sdc -- $(LANE_ENV) ABSTRACT_CORNER=$$corner \
	    ABSTRACT_STAGE=cts openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/abstract.tcl || exit 1; \
	done

# CHECKS
# The placed lane is held to the floorplan and scan targets, and every stage's log must be free of warnings.
lane-checks: lane-timing
	$(LANE_ENV) openroad -no_init -exit scripts/check_floorplan.tcl
	scripts/check_flow_logs.sh $(LANE_BUILD)

lane-place: lane-checks

lane-early: lane-placed
	signoff run signoff/demod_lane.toml --early $(LANE_BUILD)/placed.odb --out $(LANE_BUILD)/early

# BACK END
# Chains, clock tree, routing and the final database, each a stage of its own after placement.
lane-stitch: lane-placed
	@$(STAGE) $(LANE_BUILD)/stitched.odb $(LANE_BUILD)/placed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/stitch.tcl $(LANE_FLOW)/diodes.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_OPENROAD) $(LANE_FLOW)/stitch.tcl

lane-cts: lane-stitch
	@$(STAGE) $(LANE_BUILD)/cts.odb $(LANE_BUILD)/stitched.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/report.tcl $(LANE_FLOW)/cts.tcl flow/reset_trees.tcl \
	  $(LANE_FLOW)/shift_hold.tcl $(LANE_SDC) -- sh -c '$(LANE_OPENROAD) $(LANE_FLOW)/cts.tcl && \
	    $(LANE_ENV) SHIFT_IN=cts_func.odb SHIFT_OUT=cts.odb SHIFT_EST=placement openroad -no_init -threads $(FLOW_THREADS) -exit \
	    $(LANE_FLOW)/shift_hold.tcl'

lane-grt: lane-cts
	@$(STAGE) $(LANE_BUILD)/grt.odb $(LANE_BUILD)/cts.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/report.tcl $(LANE_FLOW)/grt.tcl \
	  $(LANE_FLOW)/diodes.tcl $(LANE_FLOW)/load_sizing.tcl flow/reset_trees.tcl \
	  $(LANE_FLOW)/grt_layers.tcl $(LANE_FLOW)/shift_hold.tcl $(LANE_SDC) -- sh -c '$(LANE_OPENROAD) $(LANE_FLOW)/grt.tcl && \
	    $(LANE_ENV) SHIFT_IN=grt_func.odb SHIFT_OUT=grt.odb SHIFT_EST=global_routing openroad -no_init \
	    -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/shift_hold.tcl'

lane-route: lane-grt
	@$(STAGE) $(LANE_BUILD)/routed.odb $(LANE_BUILD)/grt.odb $(LANE_TCL) $(LANE_FLOW)/route.tcl \
	  -- $(LANE_OPENROAD) $(LANE_FLOW)/route.tcl

# SETUP, SLEW AND CAPACITANCE ECO
# The routed lane is extracted as sign-off extracts it (flow/demod_top/extract.tcl, with the platform's rules, in a
# session of its own), and timing_eco.tcl upsizes cells on the paths that miss setup by less than the margin and
# the drivers over their slew or capacitance limit, legalises, and routes the changed nets again. The result is
# extracted too, and eco_check.tcl reads setup, slew and capacitance on both: the ECO's database is kept if it meets
# all three or is no worse on any, and otherwise the routed database goes on in its place.
LANE_ECO_MARGIN ?= 0.1
LANE_ECO_GUARD ?= 0.3
lane-timing-eco: lane-route
	@$(STAGE) $(LANE_BUILD)/routed_eco.odb $(LANE_BUILD)/routed.odb $(LANE_TCL) $(LANE_RC) $(LANE_FLOW)/timing_eco.tcl \
	  $(LANE_FLOW)/eco_check.tcl $(LANE_FLOW)/grt_layers.tcl flow/demod_top/extract.tcl constraints/demod_lane.func.sdc -- sh -c '\
	    $(LANE_ENV) EXTRACT_INPUT=$(LANE_BUILD_DIR)/routed.odb EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	      EXTRACT_PREFIX=$(LANE_BUILD_DIR)/eco openroad -no_init -threads $(FLOW_THREADS) -exit flow/demod_top/extract.tcl && \
	    $(LANE_ENV) ECO_SPEF_PREFIX=$(LANE_BUILD_DIR)/eco ECO_SETUP_MARGIN=$(LANE_ECO_MARGIN) ECO_GUARD=$(LANE_ECO_GUARD) \
	      openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/timing_eco.tcl && \
	    $(LANE_ENV) ECO_CHECK_ODB=$(LANE_BUILD_DIR)/routed.odb ECO_SPEF_PREFIX=$(LANE_BUILD_DIR)/eco \
	      ECO_CHECK_OUT=$(LANE_BUILD_DIR)/reports/eco_before.txt openroad -no_init -threads $(FLOW_THREADS) -exit \
	      $(LANE_FLOW)/eco_check.tcl && \
	    $(LANE_ENV) EXTRACT_INPUT=$(LANE_BUILD_DIR)/routed_eco.odb EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	      EXTRACT_PREFIX=$(LANE_BUILD_DIR)/eco_after openroad -no_init -threads $(FLOW_THREADS) -exit flow/demod_top/extract.tcl && \
	    $(LANE_ENV) ECO_CHECK_ODB=$(LANE_BUILD_DIR)/routed_eco.odb ECO_SPEF_PREFIX=$(LANE_BUILD_DIR)/eco_after \
	      ECO_CHECK_OUT=$(LANE_BUILD_DIR)/reports/eco_after.txt openroad -no_init -threads $(FLOW_THREADS) -exit \
	      $(LANE_FLOW)/eco_check.tcl && \
	    rm -f $(LANE_BUILD_DIR)/eco.slow.spef $(LANE_BUILD_DIR)/eco.fast.spef $(LANE_BUILD_DIR)/eco_after.*.spef && \
	    read -r _ wns0 _ slew0 _ cap0 < $(LANE_BUILD_DIR)/reports/eco_before.txt && \
	    read -r _ wns1 _ slew1 _ cap1 < $(LANE_BUILD_DIR)/reports/eco_after.txt && \
	    if awk -v w0=$$wns0 -v w1=$$wns1 -v s0=$$slew0 -v s1=$$slew1 -v c0=$$cap0 -v c1=$$cap1 \
	        "BEGIN { exit !((w1 >= 0 && s1 == 0 && c1 == 0) || (w1 >= w0 && s1 <= s0 && c1 <= c0)) }"; then \
	      echo "lane-timing-eco: the ECO kept (before: $$(cat $(LANE_BUILD_DIR)/reports/eco_before.txt); after: $$(cat $(LANE_BUILD_DIR)/reports/eco_after.txt))"; \
	    else \
	      echo "lane-timing-eco: the ECO dropped for the routed database (before: $$(cat $(LANE_BUILD_DIR)/reports/eco_before.txt); after: $$(cat $(LANE_BUILD_DIR)/reports/eco_after.txt))"; \
	      cp $(LANE_BUILD_DIR)/routed.odb $(LANE_BUILD_DIR)/routed_eco.odb; \
	    fi'

lane-final: lane-timing-eco
	@$(STAGE) $(LANE_BUILD)/final.odb $(LANE_BUILD)/routed_eco.odb $(LANE_TCL) $(LANE_FLOW)/final.tcl \
	  -- $(LANE_OPENROAD) $(LANE_FLOW)/final.tcl

# GDS
# KLayout streams the final DEF and merges the kit's cell and SRAM layouts, with the platform's own scripts.
LANE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_LEFS = $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
LANE_GDS_IN = $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
lane-gds: lane-final
	@$(STAGE) $(LANE_BUILD)/demod_lane.gds $(LANE_BUILD)/final.def -- sh -c '\
	  mkdir -p $(LANE_BUILD_DIR)/gds && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	    --output $(LANE_BUILD_DIR)/gds/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD_DIR) \
	    --map-files $(LANE_PLATFORM)/sg13g2.map && \
	  GDS_ALLOW_EMPTY="RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=demod_lane -rd in_def=$(LANE_BUILD_DIR)/final.def \
	    -rd in_files="$(LANE_GDS_IN)" -rd seal_file="" -rd out_file=$(LANE_BUILD_DIR)/demod_lane.gds \
	    -rd tech_file=$(LANE_BUILD_DIR)/gds/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

# HAND-OFF VIEWS
# Liberty one corner a session, the abstract, the netlist and SPEF of the final stage, and the SDC of each mode.
lane-views: lane-final
	@$(STAGE) $(LANE_BUILD)/views/demod_lane_slow.lib $(LANE_BUILD)/final.odb $(LANE_TCL) $(LANE_FLOW)/views.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) VIEW_CORNER=slow openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/views.tcl
	@$(STAGE) $(LANE_BUILD)/views/demod_lane_typ.lib $(LANE_BUILD)/final.odb $(LANE_TCL) $(LANE_FLOW)/views.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) VIEW_CORNER=typ openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/views.tcl
	@$(STAGE) $(LANE_BUILD)/views/demod_lane_fast.lib $(LANE_BUILD)/final.odb $(LANE_TCL) $(LANE_FLOW)/views.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) VIEW_CORNER=fast openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/views.tcl
	@$(STAGE) $(LANE_BUILD)/views/demod_lane.func.sdc $(LANE_BUILD)/final.odb $(LANE_TCL) $(LANE_FLOW)/mode_sdc.tcl \
	  constraints/demod_lane.func.sdc -- $(LANE_ENV) VIEW_MODE=func openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/mode_sdc.tcl
	@$(STAGE) $(LANE_BUILD)/views/demod_lane.shift.sdc $(LANE_BUILD)/final.odb $(LANE_TCL) $(LANE_FLOW)/mode_sdc.tcl \
	  constraints/demod_lane.shift.sdc -- $(LANE_ENV) VIEW_MODE=shift openroad -no_init -threads $(FLOW_THREADS) -exit $(LANE_FLOW)/mode_sdc.tcl

lane: lane-gds lane-views

# TRIAL SYNTHESIS
# The lane is synthesised at every accepted equalizer length from a copy of the package, never a committed variant.
lane-trial:
	@for taps in 3 4 5; do \
	  mkdir -p $(LANE_BUILD_DIR)/trial/eq$$taps && \
	  sed -E 's/(localparam int EQ_TAPS *= *)[0-9]+/\1'$$taps'/' rtl/demod_pkg.sv > $(LANE_BUILD_DIR)/trial/eq$$taps/demod_pkg.sv && \
	  grep -q "EQ_TAPS *= *$$taps;" $(LANE_BUILD_DIR)/trial/eq$$taps/demod_pkg.sv && \
	  $(STAGE) $(LANE_BUILD)/trial/eq$$taps/synth_stat.txt $(LANE_RTL) $(LANE_BUILD)/trial/eq$$taps/demod_pkg.sv \
	    $(LANE_FLOW)/config.mk -- sh -c '$(ORFS_LANE) WORK_HOME=$(LANE_BUILD_DIR)/trial/eq'$$taps' \
	      LANE_PKG=$(LANE_BUILD_DIR)/trial/eq'$$taps'/demod_pkg.sv clean_synth do-yosys-canonicalize do-yosys && \
	      cp $(LANE_BUILD_DIR)/trial/eq'$$taps'/reports/ihp-sg13g2/demod_lane/base/synth_stat.txt \
	        $(LANE_BUILD_DIR)/trial/eq'$$taps'/synth_stat.txt' || exit 1; \
	done
	python3 scripts/lane_units.py $(foreach taps,3 4 5,$(LANE_BUILD)/trial/eq$(taps)/synth_stat.txt)
