# CLOCKS
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the lane-edge reset registers follow their ports
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop and clock gate works on its functional inputs
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACES
# Every port is registered on both sides. At slow the top's side of an input takes 0.49 ns clock-to-output,
# 1.48 ns for 1,900 um of wire through six sg13g2_buf_4, 5% derate and up to 0.70 ns of unscheduled skew, 2.77 ns
# in all. The lane's side takes its pin buffer, up to 900 um of wire and setup, about 1.22 ns. Each side keeps half
# of what is left of the 7.05 ns cycle, which puts 4.3 ns outside an input. An output swaps clock-to-output and
# setup between the sides (2.47 ns outside, 1.51 ns inside), which puts 4.0 ns outside it.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n win_* tim_* car_* eq_wr_* cfg_* nbr_in_* lane_id*}]
set core_outputs [get_ports {nbr_out_* err_* lms_* dec_* soft_*}]
set_input_delay {*}$core_outside -max 4.3 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# TEST PORTS
# Each chain is to begin and end on core_clk registers, so in this mode its ports take the core budgets.
set test_inputs [get_ports {scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_outside -max 4.3 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 4.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# RING_CLK INTERFACES
# A hop of the ring needs a few ns of its 40 ns cycle, so both sides take the top's own ring budget of 16 ns.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# CORE AND RING CROSSINGS
# The ring node's toggle handshake passes through two-stage synchronisers, and its address and data are held stable
# from the toggle until the next request. One core_clk period bounds every path between the domains, so the held
# data settles before the synchronised toggle can sample it. Hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 7.2727
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 7.2727
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# lane_id is strapped at the top and never changes while the ring runs. Its paths into the ring node take one
# ring_clk period, because the core_clk bound above also counts the reference arrival of its input delay.
set_max_delay -ignore_clock_latency -from [get_ports lane_id*] -to [get_clocks ring_clk] 40.0
