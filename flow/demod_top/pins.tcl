# PIN SIDES
# Each interface sits on its own edge, within the reach of the logic that
# serves it: the ADC and symbol ports beside the band, the ring at the ends
# of the lane row, clock, reset and test ports under the central block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_height [[[$block findInst u_lane0] getMaster] getHeight]

set band_bottom [expr { double([$core yMin]) / $dbu }]
set band_top [expr { double([$core yMax] - $lane_height) / $dbu }]
set west_end [expr { double([$core xMin]) / $dbu }]
set east_end [expr { double([$core xMax]) / $dbu }]
set middle [expr { double([$core xMin] + [$core xMax]) / 2 / $dbu }]

# ADC
set_io_pin_constraint -region left:$band_bottom-$band_top \
  -pin_names {adc_wclk adc_rst_n adc_valid adc_data*}

# SOFT SYMBOLS
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names {sym_frame_start sym_valid* sym_data*}

# REGISTER RING
# ring_clk enters beside the other clocks, because its root mux sits in the
# central block. From the north-west corner the tree builder buffered its
# long wire on the straight line to the mux, inside lane 1 (DPL-0036).
set_io_pin_constraint -region top:$west_end-[expr { $west_end + 200 }] \
  -pin_names {ring_rst_n ring_in_data ring_in_frame}
set_io_pin_constraint -region top:[expr { $east_end - 200 }]-$east_end \
  -pin_names {ring_out_data ring_out_frame}

# CORE CLOCK, RESET AND TEST
set_io_pin_constraint -region bottom:[expr { $middle - 200 }]-[expr { $middle + 200 }] \
  -pin_names {core_clk ring_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
