# TIMING OF A ROUTED LANE DATABASE ON ITS EXTRACTION
# Writes one line, "wns SLACK slew COUNT capacitance COUNT", for the functional mode at slow and fast (setup over both), to ECO_CHECK_OUT.
# lane-timing-eco runs it on the routed database and on the ECO's result, and keeps the ECO's only if it is no
# worse on any of the three: the ECO's reroute of the nets that it touched can detour, and in one run it took two
# nets of u_interp from 293 and 137 um to 1,999 and 1,527 um (setup -4.804 ns at sign-off).
# Inputs (environment): ECO_CHECK_ODB, ECO_SPEF_PREFIX (PREFIX.slow.spef and PREFIX.fast.spef), ECO_CHECK_OUT.
source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_CHECK_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_PREFIX).slow.spef
read_spef -corner fast $::env(ECO_SPEF_PREFIX).fast.spef
set wns [sta::format_time [sta::worst_slack_cmd max] 4]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
set out [open $::env(ECO_CHECK_OUT) w]
puts $out [format "wns %.4f slew %d capacitance %d" $wns $slew $cap]
close $out
puts [format "eco_check: %s wns %.4f slew %d capacitance %d" $::env(ECO_CHECK_ODB) $wns $slew $cap]
