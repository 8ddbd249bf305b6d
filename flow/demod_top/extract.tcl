# EXTRACTION OF A ROUTED TOP DATABASE, AS SIGN-OFF EXTRACTS IT
# OpenRCX with the kit's rules and the cut resistances of flow/rc.tcl; the raw SPEF is written with capacitance
# scaled by the extraction's interconnect spread, 1.12 for slow and 0.88 for fast (flow/rc.tcl), in a session of
# its own: the extraction rewrites the wires' encoding, and a detailed route in the same session then stops on
# wires that it cannot read (DRT-1010).
# Inputs (environment): EXTRACT_INPUT, EXTRACT_RULES, EXTRACT_PREFIX (writes PREFIX.slow.spef and PREFIX.fast.spef).
read_db $::env(EXTRACT_INPUT)
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set raw $::env(EXTRACT_PREFIX).raw.spef
write_spef $raw
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $raw]
  set out [open $::env(EXTRACT_PREFIX).$corner.spef w]
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT 1 PF} $line] } {
      set line "*C_UNIT $scale PF"
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if { $scaled != 1 } {
    utl::error FLW 175 "extract: $raw has no capacitance unit line of 1 PF to scale"
  }
}
file delete $raw
