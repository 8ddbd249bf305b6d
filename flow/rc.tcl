# INTERCONNECT MODEL
# Wire resistance and capacitance for the estimates at placement, clock-tree synthesis and global route, at both
# levels. The values are fitted by scripts/fit_rc.py to the sign-off extraction at typical of the routed lane of
# run R12: a least-squares fit of each net's extracted capacitance and resistance against its routed length on each
# layer and its via count, over the 12,971 nets with 20 um of wire or more (median capacitance error 11%).
#
# The platform's own values, used up to R12, give Metal5 less than half of its extracted capacitance and each via a
# tenth of its 20 ohm, so the estimates at global route were 0.3 to 1.3 ns optimistic on the lane's long
# interpolator nets (runs/lane_route.rst, R12). The via capacitance of the fit, 0.12 fF a via, is spread over the
# layers as the 6% by which the average capacitance per um exceeds the layers' own mean. Capacitance is scaled by
# the sign-off extraction's interconnect spread: 1.12 at slow, 1.0 at typical and 0.88 at fast.
#
# Sourced after the corners are defined; sets every corner of the variable corners.

set rc_layers {
  Metal2 1.590e-4 4.416e-4
  Metal3 1.785e-4 4.419e-4
  Metal4 1.563e-4 4.350e-4
  Metal5 1.900e-4 4.407e-4
}
set rc_spread [dict create slow 1.12 typ 1.0 fast 0.88]

foreach rc_corner $corners {
  set rc_scale [dict get $rc_spread $rc_corner]
  # Metal1 carries pins and a few short jumps; its capacitance stays out of the estimates as on the platform.
  set_layer_rc -corner $rc_corner -layer Metal1 -resistance 4.4e-4 -capacitance 1e-10
  foreach {rc_layer rc_cap rc_res} $rc_layers {
    set_layer_rc -corner $rc_corner -layer $rc_layer -resistance $rc_res -capacitance [expr {$rc_cap * $rc_scale}]
  }
  foreach rc_via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $rc_corner -via $rc_via -resistance 20.0e-3
  }
  set_layer_rc -corner $rc_corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $rc_corner -via TopVia2 -resistance 2.2e-3
  # Placement estimates have no layers: the average over all routed wire, vias included.
  set_wire_rc -corner $rc_corner -signal -resistance 2.63e-3 -capacitance [expr {1.704e-4 * $rc_scale}]
  set_wire_rc -corner $rc_corner -clock -resistance 2.63e-3 -capacitance [expr {1.704e-4 * $rc_scale}]
}
