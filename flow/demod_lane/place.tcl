source [file dirname [info script]]/setup.tcl

read_db $build_dir/pdn.odb
read_sdc $func_sdc
source $project_dir/flow/rc.tcl

# The platform keeps these out of synthesis and repair. The clock gates are instantiated by the RTL's wrapper.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PIN DIODES
# An antenna diode under each input pin, fixed before the placer runs (diodes.tcl).
source [file dirname [info script]]/diodes.tcl
place_port_diodes

# GLOBAL PLACEMENT
# Timing-driven placement stays off. The scan flops' SCE and SCD pins are open until the chains are stitched.
set density 0.66
global_placement -density $density

# TIE CELLS
# Synthesis leaves one tie cell for each module, and the SRAM wrapper's alone drives about 150 BIST and mask pins.
# Each load gets its own tie cell beside it.
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALISATION
detailed_placement

# TIMING REPAIR
# Setup only: hold is repaired after the clock tree, where the clock arrivals are real. The 0.3 ns margin keeps
# the slack positive through legalisation, which cost 0.01 to 0.03 ns without it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100 -max_passes 50
detailed_placement
check_placement -verbose

write_db $build_dir/placed.odb
