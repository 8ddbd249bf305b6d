# CLOCK NETS ON THE DEFAULT RULE
# The tree gives 435 clock nets a non-default rule of double width and spacing. While global routing still
# overflows after its iterations, its congestion recovery takes the rule off one such net and runs all the
# iterations again (GRT-0273), about 2.4 minutes a round at the top: TR11 spent 30 minutes on 12 rounds and had
# 423 nets to go. The rules are taken off every clock net before global routing instead, so the clock nets route
# at default width and spacing, and the extracted sign-off timing and electrical checks judge them so.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock_ndr: non-default rule taken off $ndr_nets nets"
