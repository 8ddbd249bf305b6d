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
