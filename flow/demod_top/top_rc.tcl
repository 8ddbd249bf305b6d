# INTERCONNECT MODEL OF THE TOP
# The values of flow/rc.tcl refitted by scripts/fit_rc.py to the sign-off extraction at typical of the routed top of
# run TR20 (final DEF and SPEF, 19,231 nets with 20 um of wire or more, median capacitance error 8.7%). The lane's
# fit (flow/rc.tcl, R12) gives the top's Metal3 to Metal5 11 to 16% less capacitance than sign-off extracts, and its
# average over all wire 22% less: TR20 read -0.544 ns at global route and -1.627 ns at sign-off. The via capacitance
# of the fit, 0.28 fF a via, is spread over the layers as the 8.1% by which the average capacitance per um
# (2.084e-4 pF) exceeds the layers' own mean weighted by the top's wire share (Metal2 11.6%, Metal3 31.7%, Metal4
# 16.4%, Metal5 40.3%). Capacitance is scaled by the sign-off extraction's interconnect spread: 1.12 at slow, 1.0 at
# typical and 0.88 at fast.
#
# Sourced after the corners are defined; sets every corner of the variable corners.

set rc_layers {
  Metal2 1.229e-4 4.313e-4
  Metal3 2.219e-4 4.392e-4
  Metal4 1.956e-4 4.311e-4
  Metal5 2.274e-4 4.235e-4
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
  set_wire_rc -corner $rc_corner -signal -resistance 1.695e-3 -capacitance [expr {2.084e-4 * $rc_scale}]
  set_wire_rc -corner $rc_corner -clock -resistance 1.695e-3 -capacitance [expr {2.084e-4 * $rc_scale}]
}
