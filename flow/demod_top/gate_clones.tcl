# CLOCK GATE CLONES
# Each clock gate's registers are spread over up to 2.7 mm of the die, so the
# gate's own tree took 2.0 to 2.4 ns at slow and its registers arrived 1.5 ns
# after the ungated ones. Every gate is split into one copy for each group of
# at most eight nearby registers, placed at the group's centre. A copy then
# drives its registers without a tree of its own, and the root tree reaches
# it as one more sink.
set ::clone_group 8
set block [ord::get_db_block]

proc clone_split { sinks } {
  if { [llength $sinks] <= $::clone_group } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clone_split [lrange $sorted 0 [expr { $half - 1 }]]] [clone_split [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 210 "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend sinks [list $iterm $x $y]
  }
  set groups [clone_split $sinks]
  set group_index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    if { $group_index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$group_index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$group_index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr group_index
  }
  puts [format "gate clones: %-46s %4d registers in %3d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "gate clones: $clone_count copies added"

# ENABLE NETS
# Each enable now reaches its gate's copies across the die, so the nets are
# buffered before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
