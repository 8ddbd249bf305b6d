# FOUR-STATE RESET SIMULATION
# Every register of demod_top starts unknown, the three resets are held together for their minimum
# length, and no control output may be unknown from the release on. RESET_X_RTL selects another copy
# of the RTL, for example one with a reset removed.
RESET_X_RTL ?= rtl
RESET_X_DIR ?= build/bench/reset_x
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RESET_X_MODELS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: reset-x

# Icarus cannot elaborate the RTL's variable selects of packed arrays inside loops, so Yosys reads it
# with slang and writes plain Verilog. Only proc runs, so every register keeps its reset or lack of one
# and starts unknown. The kit's cell and SRAM models come from the PDK.
reset-x:
	mkdir -p $(RESET_X_DIR)
	yosys -q -l $(RESET_X_DIR)/yosys.log -p "\
	  read_liberty -lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang --top demod_top --single-unit --ignore-timing --ignore-assertions -I$(RESET_X_RTL) \
	    $(RESET_X_RTL)/demod_pkg.sv $(sort $(wildcard $(RESET_X_RTL)/lib/*.sv $(RESET_X_RTL)/lane/*.sv $(RESET_X_RTL)/top/*.sv)); \
	  proc; \
	  opt_clean; \
	  write_verilog -noattr $(RESET_X_DIR)/demod_top.v"
	iverilog -g2012 -o $(RESET_X_DIR)/reset_x.vvp -s reset_x_tb tb/reset_x.sv $(RESET_X_DIR)/demod_top.v \
	  $(RESET_X_MODELS) 2> $(RESET_X_DIR)/iverilog.log || (cat $(RESET_X_DIR)/iverilog.log; false)
	vvp -n $(RESET_X_DIR)/reset_x.vvp | tee $(RESET_X_DIR)/reset_x.log
	grep -q "^RESET-X PASS$$" $(RESET_X_DIR)/reset_x.log
	! grep -q "RESET-X FAIL" $(RESET_X_DIR)/reset_x.log

# ADC RESET NEAR A CORE EDGE
# The bench runs on a netlist of RESET_STEP_RTL in which lane 0 takes win_valid RESET_STEP_DELAY_NS behind the
# other lanes, and an ADC reset falls each of RESET_STEP_LEADS before a core_clk edge that hands a group over.
RESET_STEP_RTL      ?= rtl
RESET_STEP_DIR      ?= build/bench/reset_step
RESET_STEP_DELAY_NS ?= 1.0
RESET_STEP_LEADS    ?= 0.5 2.0
RESET_STEP_JOBS     ?= 2

.PHONY: reset-step

# The hierarchy is kept, so that the delay sits on lane 0's input pin and the bench finds the registers that it
# counts by their RTL names. The C++ is compiled without optimisation, which builds in about a minute instead of
# four, while each run still takes seconds.
reset-step:
	mkdir -p $(RESET_STEP_DIR)
	yosys -q -l $(RESET_STEP_DIR)/yosys.log -p "\
	  read_liberty -lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang --top demod_top --single-unit --keep-hierarchy --ignore-timing --ignore-assertions -I$(RESET_STEP_RTL) \
	    $(RESET_STEP_RTL)/demod_pkg.sv $(sort $(wildcard $(RESET_STEP_RTL)/lib/*.sv $(RESET_STEP_RTL)/lane/*.sv $(RESET_STEP_RTL)/top/*.sv)); \
	  proc; \
	  opt_clean; \
	  write_verilog -noattr $(RESET_STEP_DIR)/demod_top_kept.v"
	python3 tb/delay_lane_valid.py --lane 0 --delay-ns $(RESET_STEP_DELAY_NS) \
	  $(RESET_STEP_DIR)/demod_top_kept.v $(RESET_STEP_DIR)/demod_top.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DRESET_STEP_PROBES --x-initial unique --x-assign unique \
	  --top-module demod_tb --Mdir $(RESET_STEP_DIR)/obj -o demod_tb -j $(RESET_STEP_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(RESET_STEP_RTL)/demod_pkg.sv $(RESET_STEP_DIR)/demod_top.v $(RESET_X_MODELS) tb/demod_tb.sv \
	  > $(RESET_STEP_DIR)/verilator.log 2>&1 || (tail -40 $(RESET_STEP_DIR)/verilator.log; false)
	status=0; \
	for lead in $(RESET_STEP_LEADS); do \
	  log=$(RESET_STEP_DIR)/lead_$$lead.log; \
	  $(RESET_STEP_DIR)/obj/demod_tb +test=adc_reset_step +adc_reset_lead_ns=$$lead \
	    +lane_delay_ns=$(RESET_STEP_DELAY_NS) > $$log 2>&1 || status=1; \
	  grep "^RESET-STEP " $$log || { echo "RESET-STEP FAIL lead $$lead ns: no verdict, see $$log"; status=1; }; \
	  grep -q "^RESET-STEP PASS" $$log && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log \
	    || { grep "BENCH FAIL\|%Error" $$log; status=1; }; \
	done; \
	exit $$status
