# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]

# BAND AND CHANNELS
# TopMetal1 straps come in VDD and VSS pairs, twelve to a lane pitch, so that
# one pair lands in the middle of every channel between two lanes.
set lane_pitch [expr { double([$lane1 xMin] - [$lane0 xMin]) / $dbu }]
set channel_middle [expr { double([$lane0 xMax] + [$lane1 xMin]) / 2 / $dbu - double([$core xMin]) / $dbu }]
set tm1_width 2.2
set tm1_spacing 16.0
set tm1_pitch [expr { $lane_pitch / 12 }]
set tm1_offset [expr { fmod($channel_middle - ($tm1_spacing + $tm1_width) / 2, $tm1_pitch) }]

# TopMetal2 carries the supply across the whole die, over the lanes too, and
# is where the chip grid joins the block. Each strap is fed at both ends, 2 mm
# from the middle of the die. TR11's straps of 6 um dropped 1.93% on VDD, of
# which about 18 mV lie along the TopMetal2 straps (0.0145 ohm a square, 0.26 A
# over 18 straps of a net); straps of 14 um take that part to about 8 mV. The
# offset places each strap's centre line, which stays where the 6 um straps
# had it, and so do the lanes' feed points.
set tm2_width 14.0
set tm2_pitch 75.6
set tm2_offset 10.0

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing [expr { $tm2_pitch / 2 - $tm2_width }] \
  -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# BUFFER SRAMS
# Their supply pins are Metal4 columns, so Metal5 straps cross them and meet
# the TopMetal1 straps above. Each strap is centred on a Metal5 track and
# blocks five tracks, and the pitch leaves the buses between them whole tracks.
# After the mirror the upper 47 um of the macro holds VDD! and the lower 84 um
# VDDARRAY!, and the four VDD straps reach both.
set m5_width 1.88
set m5_pitch [expr { 81 * 0.42 }]
set m5_offset [expr { 23 * 0.42 }]
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -spacing [expr { $m5_pitch / 2 - $m5_width }] \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANES
# A lane brings its own grid up to its TopMetal1 pins, and the top only drops
# vias onto them from TopMetal2.
define_pdn_grid -name lane -macro -cells demod_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
