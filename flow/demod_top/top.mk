# TOP FLOW SETTINGS
# The top runs on eight threads, as the routed runs TR18 and TR20 did: the placer, the tree builder and the router
# give the same result again at the same thread count, and a different count gives a different layout. Synthesis
# and placement read the lane through the abstract of its placed database, and the stages from the clock tree on
# through the routed lane's views.
TOP_THREADS ?= 8
# central (the default) holds the units that serve every lane in one region for global placement, 1 holds every
# unit in a region, 0 places free (config.mk).
TOP_REGIONS ?= central
TOP_WEST_UNITS ?=
TOP_EAST_UNITS ?=
TOP_DECISION_BOX ?= 361 190 661 348
TOP_WINDOW_BOX ?= 1730 10 2280 350
TOP_WINDOW_HOLD ?= 0
TOP_PACKER_BOX ?=
# Trial knobs (config.mk): another wire model from the clock tree on, the clock split on every tree net (all) or on
# every tree net that drives no buffer (sinks, TS1), a wire length bound in the repair after global routing. The
# defaults are the flow of TR20.
TOP_RC ?=
TOP_CLOCK_SPLIT ?= leaf
# 1 distributes core_clk through the placed trunk of clock_trunk.tcl (T3: flat insertion delay 3.610 ns and skew
# 0.498 ns, setup -0.408 ns at sign-off, against TR20's 4.697, 1.165 and -1.627 ns), 0 through the stock tree.
TOP_CLOCK_TRUNK ?= 1
TOP_GRT_MAX_WIRE ?=
# The lane clock balance's threshold for a lane's first buffer, in ns (lane_clock_eco.tcl); empty keeps 0.25.
TOP_LANE_CLOCK_FIRST ?=
TOP_BUILD ?= build/flow_top
TOP_BUILD_DIR = $(abspath $(TOP_BUILD))
TOP_FLOW = flow/demod_top
TOP_RTL = rtl/demod_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/demod_top.func.sdc
TOP_PLACE_SCRIPTS = $(addprefix $(TOP_FLOW)/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl pins.tcl macros.tcl \
  rows.tcl pdn.tcl regions.tcl restore_blockages.tcl resize.tcl off_blocks.tcl repair_setup.tcl unchain.tcl layer_rc.tcl config.mk) flow/rc.tcl
TOP_FLOW_SDC = constraints/demod_top.flow.sdc
LANE_VIEWS = $(abspath $(LANE_BUILD))/abstract
LANE_VIEW_FILES = $(LANE_VIEWS)/demod_lane.lef $(LANE_VIEWS)/demod_lane_slow.lib $(LANE_VIEWS)/demod_lane_fast.lib
LANE_ROUTED_VIEWS = $(abspath $(LANE_BUILD))/views
LANE_ROUTED_FILES = $(LANE_ROUTED_VIEWS)/demod_lane.lef $(LANE_ROUTED_VIEWS)/demod_lane_slow.lib \
  $(LANE_ROUTED_VIEWS)/demod_lane_fast.lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
STDCELL_FAST_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The top's tools run on TOP_THREADS CPUs, since the tree's database depends on how many the process may use, not
# only on the thread count: the tree stage on TR20's placement at eight threads gave TR20's tree (byte for byte)
# under `taskset -c 0-7` (build/cts_aff8, as TR19e and TR20 were run), and MS1's tree on ten CPUs (MS1) and on all
# fifteen with OMP_NUM_THREADS=8 (build/cts_omp8). The cause inside the tools was not found. TOP_CPUS takes another
# list of as many CPUs for a run beside another.
TOP_CPUS ?= 0-$(shell expr $(TOP_THREADS) - 1)
TOP_PIN = taskset -c $(TOP_CPUS)
TOP_ENV = $(TOP_PIN) env NUM_CORES=$(TOP_THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit

TOP_LANE_LEF = $(TOP_BUILD)/lane/demod_lane.lef
TOP_ROUTED_LANE_LEF = $(TOP_BUILD)/lane_routed/demod_lane.lef
ORFS_TOP_WITH = $(TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(TOP_BUILD_DIR)/orfs NUM_CORES=$(TOP_THREADS) TOP_REGIONS=$(TOP_REGIONS) TOP_WEST_UNITS="$(TOP_WEST_UNITS)" TOP_EAST_UNITS="$(TOP_EAST_UNITS)" TOP_DECISION_BOX="$(TOP_DECISION_BOX)" TOP_WINDOW_BOX="$(TOP_WINDOW_BOX)" TOP_WINDOW_HOLD=$(TOP_WINDOW_HOLD) TOP_PACKER_BOX="$(TOP_PACKER_BOX)" TOP_RC="$(if $(TOP_RC),$(abspath $(TOP_RC)))" TOP_CLOCK_SPLIT=$(TOP_CLOCK_SPLIT) TOP_CLOCK_TRUNK=$(TOP_CLOCK_TRUNK) TOP_GRT_MAX_WIRE="$(TOP_GRT_MAX_WIRE)" LANE_VIEWS=$(1) LANE_LEF=$(abspath $(2)) \
  LANE_GDS=$(abspath $(LANE_BUILD))/demod_lane.gds SDC_FILE=$(abspath $(TOP_SDC)) \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)
ORFS_TOP = $(call ORFS_TOP_WITH,$(LANE_VIEWS),$(TOP_LANE_LEF))
ORFS_TOP_BACK = $(call ORFS_TOP_WITH,$(LANE_ROUTED_VIEWS),$(TOP_ROUTED_LANE_LEF))
ORFS_TOP_RESULTS = $(TOP_BUILD_DIR)/orfs/results/ihp-sg13g2/demod_top/base
ORFS_TOP_REPORTS = $(TOP_BUILD_DIR)/orfs/reports/ihp-sg13g2/demod_top/base

.PHONY: top-check-routing top-synth top-place top-timing top-tracks top-early top-cts top-grt top-route top-route-eco top-clock-eco top-electrical-eco top-timing-eco top-final top-routed \
  top-power-sources lane-power-sources

# SYNTHESIS
# The lanes are black boxes of the abstract's Liberty, the buffer SRAMs the kit's macros.
top-synth: lane-abstract $(TOP_LANE_LEF)
	@$(STAGE) $(TOP_BUILD)/synth.v $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC) $(LANE_VIEW_FILES) -- \
	  sh -c '$(ORFS_TOP) clean_synth synth && \
	    cp $(ORFS_TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD_DIR)/synth.v && \
	    cp $(ORFS_TOP_REPORTS)/synth_stat.txt $(TOP_BUILD_DIR)/synth_stat.txt'

# LANE ABSTRACT WITH OPEN PIN EDGES
$(TOP_LANE_LEF): $(LANE_VIEWS)/demod_lane.lef $(TOP_FLOW)/lane_lef.tcl
	@$(STAGE) $@ $^ -- tclsh $(TOP_FLOW)/lane_lef.tcl $< $@

$(TOP_ROUTED_LANE_LEF): $(LANE_ROUTED_VIEWS)/demod_lane.lef $(TOP_FLOW)/lane_lef.tcl
	@$(STAGE) $@ $^ -- tclsh $(TOP_FLOW)/lane_lef.tcl $< $@

# FLOORPLAN, SCAN REPLACEMENT, POWER GRID AND PLACEMENT
top-place: top-synth
	@$(STAGE) $(TOP_BUILD)/placed.odb $(TOP_BUILD)/synth.v $(TOP_PLACE_SCRIPTS) $(TOP_SDC) $(LANE_VIEW_FILES) \
	  $(TOP_LANE_LEF) -- \
	  sh -c '$(ORFS_TOP) clean_floorplan clean_place place && \
	    cp $(ORFS_TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD_DIR)/floorplan.odb && \
	    cp $(ORFS_TOP_RESULTS)/3_place.odb $(TOP_BUILD_DIR)/placed.odb'

# PLACED TIMING, AREA AND PICTURE
top-timing: top-place
	@$(STAGE) $(TOP_BUILD)/demod_top_placed.png $(TOP_BUILD)/placed.odb $(TOP_FLOW)/report_placed.tcl $(TOP_SDC) \
	  $(LANE_VIEW_FILES) -- $(TOP_ENV) PLACED_ODB=$(TOP_BUILD_DIR)/placed.odb SDC_FILE=$(abspath $(TOP_SDC)) \
	  PLACED_PNG=$(TOP_BUILD_DIR)/demod_top_placed.png PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  LIB_FILES="$(STDCELL_LIB) $(SRAM_LIB) $(LANE_VIEWS)/demod_lane_slow.lib" \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/report_placed.tcl

# TRACKS AT THE CUTS OF THE CENTRAL BLOCK
top-tracks: top-place
	@$(STAGE) $(TOP_BUILD)/cut_tracks.txt $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/cut_tracks.tcl \
	  $(TOP_FLOW)/fastroute.tcl -- $(TOP_ENV) FLOORPLAN_ODB=$(TOP_BUILD_DIR)/floorplan.odb \
	  FASTROUTE_TCL=$(abspath $(TOP_FLOW)/fastroute.tcl) CUT_TRACKS=$(TOP_BUILD_DIR)/cut_tracks.txt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -no_init -exit $(TOP_FLOW)/cut_tracks.tcl

top-early: top-place
	signoff run signoff/demod_top.toml --early $(TOP_BUILD)/placed.odb --out $(TOP_BUILD)/early

# BACK END
# Every stage after placement loads the slow and fast corners, so that setup
# is repaired at slow and hold at fast. The flow's do- targets run one step
# without ORFS's own file dependencies, which would synthesise again whenever
# the lane views are newer. Each stage's database is kept.
LANE_CLOCKS ?= propagated
TOP_CORNERS = CORNERS="slow fast" LANE_CLOCKS=$(LANE_CLOCKS)
TOP_BACK_END_FILES = $(TOP_FLOW)/config.mk $(TOP_FLOW)/layer_rc.tcl flow/rc.tcl flow/reset_trees.tcl $(TOP_FLOW)/top_rc.tcl $(TOP_SDC) $(TOP_FLOW_SDC) $(LANE_ROUTED_FILES) $(TOP_ROUTED_LANE_LEF)

# SCAN CHAINS, CLOCK TREE AND REPAIR
top-cts: top-place $(TOP_ROUTED_LANE_LEF)
	@$(STAGE) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/placed.odb $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/cts_repair.tcl \
	  $(TOP_FLOW)/report_clocks.tcl $(TOP_FLOW)/gate_clones.tcl $(TOP_FLOW)/gate_taps.tcl $(TOP_FLOW)/unchain.tcl \
	  $(TOP_FLOW)/clock_leaves.tcl $(TOP_FLOW)/shift_balance.tcl $(TOP_FLOW)/leaf_balance.tcl $(TOP_FLOW)/clock_trunk.tcl \
	  $(TOP_BACK_END_FILES) -- \
	  sh -c '$(ORFS_TOP_BACK) $(TOP_CORNERS) do-cts && cp $(ORFS_TOP_RESULTS)/4_cts.odb $(TOP_BUILD_DIR)/cts.odb'

# GLOBAL ROUTE WITH THE LANE-EDGE DIODES
# The repair after global routing keeps margins below Liberty's capacitance and slew limits: in TR17 it found 134
# capacitance and 68 slew misses on the global routes and mended them, but the sign-off extraction of the same
# database read 127 and 84 (up to 425 fF against 300 and 4.19 ns against 2.51) on long nets into the lanes, whose
# detailed routes are longer than their global routes. On TR17's database at placement estimates these margins
# touch 293 nets with 366 buffers (8,100 um2, 1.3% of the top's cells).
TOP_GRT_MARGINS ?= CAP_MARGIN=40 SLEW_MARGIN=50
top-grt: top-cts
	@$(STAGE) $(TOP_BUILD)/grt.odb $(TOP_BUILD)/cts.odb $(TOP_FLOW)/lane_diodes.tcl $(TOP_FLOW)/clock_ndr.tcl \
	  $(TOP_FLOW)/allow_congestion.tcl $(TOP_BACK_END_FILES) -- \
	  sh -c '$(ORFS_TOP_BACK) $(TOP_CORNERS) $(TOP_GRT_MARGINS) do-grt && cp $(ORFS_TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD_DIR)/grt.odb'

# DETAILED ROUTE, ANTENNA REPAIR AND FILLER CELLS
# The antenna repair after detailed routing reroutes with the overflow allowed (allow_congestion.tcl as the
# detailed-route hook).
top-route: top-grt
	@$(STAGE) $(TOP_BUILD)/routed.odb $(TOP_BUILD)/grt.odb $(TOP_FLOW)/allow_congestion.tcl $(TOP_BACK_END_FILES) -- \
	  sh -c '$(ORFS_TOP_BACK) $(TOP_CORNERS) PRE_DETAIL_ROUTE_TCL=$(abspath $(TOP_FLOW)/allow_congestion.tcl) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && cp $(ORFS_TOP_RESULTS)/5_route.odb $(TOP_BUILD_DIR)/routed.odb'

# ROUTING ECO
# Rounds of rip-up and reroute in boxes (box_reroute.tcl) of the nets that the router's last report names
# (route_eco.tcl), ahead of fill.
TOP_ECO_ROUNDS ?= 3
# TR20's detailed route ended on one short (net7430 with adc_data[117] on Metal5 over u_sbuf1), which sign-off's
# routing, LVS and DRC checks do not find; a round of ten iterations took it to 6 (11 after the antenna repair), a
# round of thirty to 1, and each round was dropped, so the database stayed the detailed route's.
TOP_ECO_ITERATIONS ?= 10
# The last detailed-route iteration after nets are rerouted in boxes (box_reroute.tcl): the router's guide-tile
# iterations, numbered 3 on, take a box as one region and ran for over 25 minutes in TR18's first try.
TOP_ECO_BOX_ITERATIONS ?= 2
top-route-eco: top-route
	@$(STAGE) $(TOP_BUILD)/routed_eco.odb $(TOP_BUILD)/routed.odb $(ORFS_TOP_REPORTS)/5_route_drc.rpt \
	  $(TOP_FLOW)/route_eco.tcl $(TOP_FLOW)/box_reroute.tcl $(TOP_FLOW)/fastroute.tcl $(LANE_ROUTED_FILES) -- \
	  sh -c 'mkdir -p $(TOP_BUILD_DIR)/eco && $(TOP_ENV) ECO_INPUT=$(TOP_BUILD_DIR)/routed.odb \
	    ECO_REPORT=$(ORFS_TOP_REPORTS)/5_route_drc.rpt ECO_DIR=$(TOP_BUILD_DIR)/eco ECO_OUTPUT=$(TOP_BUILD_DIR)/routed_eco.odb \
	    ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) ECO_BOX_ITERATIONS=$(TOP_ECO_BOX_ITERATIONS) \
	    TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
	    ECO_LIBS="$(STDCELL_LIB) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/demod_lane_slow.lib" \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/route_eco.tcl'

# LANE CLOCK BALANCE
# Clock buffers ahead of the core_clk pins of the lanes that the routed tree reaches early, found on the sign-off
# extraction and routed in (lane_clock_eco.tcl). Tried on the routed databases of TR17 and TR18 (runs/top_route.rst),
# where it brought the four pins from 0.585 to 0.121 ns apart; its database feeds the final stage.
TOP_CLOCK_ECO_ROUNDS ?= 3
top-clock-eco: top-route-eco
	@$(STAGE) $(TOP_BUILD)/clock_eco.odb $(TOP_BUILD)/routed_eco.odb $(TOP_FLOW)/lane_clock_eco.tcl $(TOP_FLOW)/lane_clock_eco.sh \
	  $(TOP_FLOW)/report_clocks.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_SDC) $(LANE_ROUTED_FILES) -- \
	  sh -c 'mkdir -p $(TOP_BUILD_DIR)/clock_eco && $(TOP_ENV) ECO_INPUT=$(TOP_BUILD_DIR)/routed_eco.odb \
	    ECO_DIR=$(TOP_BUILD_DIR)/clock_eco ECO_OUTPUT=$(TOP_BUILD_DIR)/clock_eco.odb ECO_SDC=$(abspath $(TOP_SDC)) \
	    ECO_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    ECO_ROUNDS=$(TOP_CLOCK_ECO_ROUNDS) ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) ECO_THREADS=$(TOP_THREADS) TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
	    ECO_FIRST_THRESHOLD="$(TOP_LANE_CLOCK_FIRST)" \
	    ECO_LIBS="$(STDCELL_LIB) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/demod_lane_slow.lib" \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    bash $(TOP_FLOW)/lane_clock_eco.sh'

# ELECTRICAL ECO, A TRIAL OUTSIDE THE FLOW
# Buffers on the nets that the sign-off extraction finds over Liberty's slew or capacitance limit or over the
# fanout limit, and the register clock leaves over the clock slew limit mended by moving their buffer
# (electrical_eco.tcl); nets the router leaves with violations are routed again in boxes (box_reroute.tcl). Its
# database does not feed the final stage: on TR18's database after the lane clock balance (0 router violations)
# its 21 buffers and two moved clock buffers left 54 violations after six iterations and 117 after the boxes
# (runs/top_route.rst).
# ECO_CLOCK_SLEW is at slow: sign-off's 150 ps holds at typical, where TR18's worst leaf read 223 ps against 277 at
# slow, so 170 ps at slow stands for it with a little margin.
TOP_ELECTRICAL_ECO_ROUNDS ?= 3
# Six iterations: the router's seventh, its first "stubborn tiles" iteration, took 7 minutes in TR18 and the
# later ones longer, where the boxes that follow took the route ECO's 55 violations to 5 in three iterations.
TOP_ELECTRICAL_ECO_ITERATIONS ?= 6
top-electrical-eco: top-clock-eco
	@$(STAGE) $(TOP_BUILD)/electrical_eco.odb $(TOP_BUILD)/clock_eco.odb $(TOP_FLOW)/electrical_eco.tcl \
	  $(TOP_FLOW)/electrical_eco.sh $(TOP_FLOW)/box_reroute.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_SDC) $(LANE_ROUTED_FILES) -- \
	  sh -c 'rm -rf $(TOP_BUILD_DIR)/electrical_eco && mkdir -p $(TOP_BUILD_DIR)/electrical_eco && $(TOP_ENV) \
	    ECO_INPUT=$(TOP_BUILD_DIR)/clock_eco.odb ECO_DIR=$(TOP_BUILD_DIR)/electrical_eco \
	    ECO_OUTPUT=$(TOP_BUILD_DIR)/electrical_eco.odb ECO_SDC=$(abspath $(TOP_SDC)) \
	    ECO_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    ECO_ROUNDS=$(TOP_ELECTRICAL_ECO_ROUNDS) ECO_ITERATIONS=$(TOP_ELECTRICAL_ECO_ITERATIONS) ECO_THREADS=$(TOP_THREADS) \
	    ECO_BOX_ITERATIONS=$(TOP_ECO_BOX_ITERATIONS) \
	    ECO_FANOUT_GROUP=7 ECO_CLOCK_SLEW=0.17 TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
	    ECO_LIBS="$(STDCELL_LIB) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/demod_lane_slow.lib" \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    bash $(TOP_FLOW)/electrical_eco.sh'

# SETUP ECO BY RESIZING, A TRIAL OUTSIDE THE FLOW
# Setup repaired on the sign-off extraction of the routed database by resizing cells only, and their nets routed
# again (extract.tcl, timing_eco.tcl). Its database does not feed the final stage: on TR17's database the resizing
# took setup from -1.240 to -0.758 ns, but the resized cells that the legaliser moved left hundreds of router
# violations after ten iterations (runs/top_route.rst). It reads the lane clock balance's database.
TOP_TIMING_ECO_MARGIN ?= 0.05
top-timing-eco: top-clock-eco
	@$(STAGE) $(TOP_BUILD)/timing_eco.odb $(TOP_BUILD)/clock_eco.odb $(TOP_FLOW)/timing_eco.tcl $(TOP_FLOW)/timing_eco.sh \
	  $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/box_reroute.tcl $(TOP_FLOW)/fastroute.tcl flow/rc.tcl $(TOP_SDC) $(LANE_ROUTED_FILES) -- \
	  sh -c 'rm -rf $(TOP_BUILD_DIR)/timing_eco && mkdir -p $(TOP_BUILD_DIR)/timing_eco && $(TOP_ENV) ECO_INPUT=$(TOP_BUILD_DIR)/clock_eco.odb \
	    ECO_DIR=$(TOP_BUILD_DIR)/timing_eco ECO_OUTPUT=$(TOP_BUILD_DIR)/timing_eco.odb ECO_SDC=$(abspath $(TOP_SDC)) \
	    EXTRACT_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) ECO_THREADS=$(TOP_THREADS) ECO_SETUP_MARGIN=$(TOP_TIMING_ECO_MARGIN) ECO_PASSES=3 \
	    ECO_BOX_ITERATIONS=$(TOP_ECO_BOX_ITERATIONS) \
	    TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
	    ECO_SLOW_LIBS="$(STDCELL_LIB) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/demod_lane_slow.lib" \
	    ECO_FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB) $(LANE_ROUTED_VIEWS)/demod_lane_fast.lib" \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    bash $(TOP_FLOW)/timing_eco.sh'

# METAL FILL, FINAL DATABASE AND GDS WITH THE LANE AND SRAM LAYOUTS
# The finish step reads the flow's 5_route.odb, which the lane clock balance's database replaces.
top-final: top-clock-eco
	@$(STAGE) $(TOP_BUILD)/final.gds $(TOP_BUILD)/clock_eco.odb $(TOP_BACK_END_FILES) $(LANE_BUILD)/demod_lane.gds -- \
	  sh -c 'cp $(TOP_BUILD_DIR)/clock_eco.odb $(ORFS_TOP_RESULTS)/5_route.odb && \
	    $(ORFS_TOP_BACK) $(TOP_CORNERS) do-finish do-gds && cp $(ORFS_TOP_RESULTS)/6_final.odb $(TOP_BUILD_DIR)/final.odb && \
	    cp $(ORFS_TOP_RESULTS)/6_final.gds $(TOP_BUILD_DIR)/final.gds'

# ROUTER CHECK OF THE FINAL DATABASE
# The router's checker on the final database (123 s on TR20's); a violation fails the target, which make signoff
# runs after the top's back end.
top-check-routing: top-final
	@$(STAGE) $(TOP_BUILD)/final_drc.rpt $(TOP_BUILD)/final.gds $(TOP_FLOW)/check_routing.tcl -- \
	  $(TOP_ENV) FINAL_ODB=$(TOP_BUILD_DIR)/final.odb DRC_REPORT=$(TOP_BUILD_DIR)/final_drc.rpt \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/check_routing.tcl

# ROUTED PICTURE
top-routed: top-final
	@$(STAGE) $(TOP_BUILD)/demod_top_routed.png $(TOP_BUILD)/final.odb $(TOP_FLOW)/report_routed.tcl -- \
	  $(TOP_ENV) FINAL_ODB=$(TOP_BUILD_DIR)/final.odb ROUTED_PNG=$(TOP_BUILD_DIR)/demod_top_routed.png \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/report_routed.tcl

# IR DROP FEED POINTS
# Print the [power] tables of both sign-off configurations from the top's database, to be pasted into
# signoff/demod_top.toml and signoff/demod_lane.toml whenever the outline or a grid changes.
POWER_ODB ?= $(TOP_BUILD)/cts.odb
top-power-sources:
	$(TOP_ENV) FINAL_ODB=$(POWER_ODB) openroad -no_init -exit $(TOP_FLOW)/power_sources.tcl | \
	  grep -E '^(\[power\]|sources|  \[|\])'

lane-power-sources:
	$(TOP_ENV) TOP_ODB=$(POWER_ODB) openroad -no_init -exit $(LANE_FLOW)/power_sources.tcl | \
	  grep -E '^(\[power\]|sources|  \[|\])'
