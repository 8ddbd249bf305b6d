# LONG CLOCK LEAVES
# Sourced in the clock tree stage (cts_repair.tcl), after the gate taps and before the repairs. The tree builder
# clusters sinks by location, but a register far from the rest of its domain can share a leaf with sinks a
# millimetre away: in TR11 the leaf clknet_5_3__leaf_adc_root_clk_regs, driven from x = 888 um, reached
# adc_in_data registers from x = 1,142 to 2,004 um, and 30 adc_wclk clock pins read up to 364 ps of slew at typical
# against the 150 ps limit at sign-off. On every leaf net of the tree (clknet_*leaf*), each register, latch or clock
# gate pin farther than 200 um from the leaf's driver goes to a group of such sinks within 60 um of
# each other (the tree's cluster diameter), at most eight, and a copy of the leaf's buffer at the group's centre,
# driven from the leaf net, drives the group. Its sinks arrive one buffer later, which the hold repair after this
# sees. In TR14 it split 47 leaves with 65 buffers, and the adc_wclk registers went from 2.961-3.433 ns to
# 2.964-3.777 ns at slow (mean 3.060 to 3.169 ns). On TR11's tree a copy driven from the leaf's own input net
# instead took them to 3.576 ns against 3.341 ns in series, since that net's wire then ran as far.
proc split_clock_leaves { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 200 * $dbu }]
  set diameter [expr { 60 * $dbu }]
  set split 0
  set groups 0
  # TOP_CLOCK_SPLIT = all takes every net of the tree: in TR20 an inner node of the adc_wclk tree,
  # clknet_5_13_0_adc_root_clk_regs, drove register clock pins from x = 1,329 to 2,901 um directly, and sign-off read
  # 551 ps of clock slew at typical at 33 of its registers.
  # TOP_CLOCK_SPLIT = sinks takes every net of the tree that drives no buffer: the adc_wclk tree has no leaf buffers
  # of its own (CTS-0100), and in MS5 its last level, clknet_5_13_1_adc_root_clk_regs from x = 1,786 um, drove
  # registers at x = 2,788 to 2,911 um at 298 ps of clock slew at typical. In TS1 it took the tree's clock pins over
  # 150 ps from 36 to 10, but the far registers then came 0.2 ns after their neighbours (runs/top_route.rst).
  set pattern "clknet_*leaf*"
  set split_mode leaf
  if { [info exists ::env(TOP_CLOCK_SPLIT)] } {
    set split_mode $::env(TOP_CLOCK_SPLIT)
  }
  if { $split_mode in {all sinks} } {
    set pattern "clknet_*"
  }
  foreach net [$block getNets] {
    if { ![string match $pattern [$net getName]] } {
      continue
    }
    if { $split_mode eq "sinks" && ![string match "clknet_*leaf*" [$net getName]] } {
      set branches 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] } {
          incr branches
        }
      }
      if { $branches > 0 } {
        continue
      }
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if { !$found } {
      lassign [[$driver getInst] getLocation] dx dy
    }
    foreach iterm [$net getITerms] {
      # Only register, latch and clock gate pins. A buffer on the net is a branch of the tree, and a lane or SRAM
      # clock pin is balanced by the tree builder with its own insertion delay: in TR14 the split put a buffer
      # ahead of three lanes' core_clk pins, and those lanes' registers arrived about 0.3 ns later than lane 1's.
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] || [$master isBlock] || [string match "sg13g2_buf_*" [$master getName]] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    incr split
    # Groups grow in order of x: a sink joins the last group while the group's box stays within the diameter.
    set clusters {}
    foreach sink [lsort -integer -index 0 $far] {
      lassign $sink x y
      set joined 0
      for { set i 0 } { $i < [llength $clusters] } { incr i } {
        lassign [lindex $clusters $i] x0 y0 x1 y1 members
        set nx0 [expr { min($x0, $x) }]
        set ny0 [expr { min($y0, $y) }]
        set nx1 [expr { max($x1, $x) }]
        set ny1 [expr { max($y1, $y) }]
        if { $nx1 - $nx0 <= $diameter && $ny1 - $ny0 <= $diameter && [llength $members] < 8 } {
          lappend members $sink
          lset clusters $i [list $nx0 $ny0 $nx1 $ny1 $members]
          set joined 1
          break
        }
      }
      if { !$joined } {
        lappend clusters [list $x $y $x $y [list $sink]]
      }
    }
    set master [[$driver getInst] getMaster]
    foreach cluster $clusters {
      lassign $cluster x0 y0 x1 y1 members
      set pins [lmap sink $members { get_pins "[[lindex $sink 2] getName]/[lindex $sink 3]" }]
      set name clkleaf_[incr groups]
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]] \
        -buffer_name ${name}_buffer -net_name ${name}_net
    }
    puts [format "clock_leaves: %s drives %d sinks over %.0f um, %d groups split off" [$net getName] \
      [llength $far] [expr { $reach / $dbu }] [llength $clusters]]
  }
  puts "clock_leaves: $split nets ($pattern) split, $groups buffers added"
  return $groups
}
