# OVERFLOW ALLOWED IN THE INCREMENTAL ROUTES
# The top's global route is taken on with its overflow (config.mk, GLOBAL_ROUTE_ARGS -allow_congestion), but the
# flow's global-route step ends with an incremental route around power recovery whose -end_incremental has no
# such flag, and it stopped TR11 on the same overflow (GRT-0116). Every -end_incremental gets -allow_congestion
# here, and so does every repair_antennas, whose reroute of the nets it changed ran on the congested gcells for
# more than 15 minutes in TR11 without ending. The overflow that remains is handed to the detailed router and
# counted at sign-off. Sourced by the global-route hook and, for the antenna repair after detailed routing, as
# the detailed-route hook (top.mk).
if { [info commands ::global_route_with_congestion_check] eq "" } {
  rename ::global_route ::global_route_with_congestion_check
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_with_congestion_check {*}$args]
  }
}

if { [info commands ::repair_antennas_with_congestion_check] eq "" } {
  rename ::repair_antennas ::repair_antennas_with_congestion_check
  proc ::repair_antennas { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::repair_antennas_with_congestion_check {*}$args]
  }
}
