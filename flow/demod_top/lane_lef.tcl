# LANE ABSTRACT WITH OPEN PIN EDGES
# The lane's abstract covers each occupied layer with one obstruction that
# reaches 0.63 um past the outline, over its own Metal4 pins, so the router
# finds no access point on them (DRT-0073). This run-time copy keeps that
# obstruction everywhere but in a band along each pin edge, where it leaves
# a window around every pin so that a Metal4 wire can reach it from outside.
# Usage: tclsh lane_lef.tcl IN.lef OUT.lef
lassign $argv source_lef target_lef
set band 1.6
set clearance 0.42

set handle [open $source_lef]
set lines [split [read $handle] \n]
close $handle

# PINS ON THE OBSTRUCTED LAYER
set pins {}
set layer {}
set in_pin 0
foreach line $lines {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
    set in_pin [expr { ![string match VDD* $name] && ![string match VSS* $name] }]
  } elseif { [regexp {^\s*END\s+\S+} $line] && ![regexp {^\s*END\s*$} $line] } {
    set in_pin 0
  }
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    continue
  }
  if { $in_pin && $layer == "Metal4" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
    lappend pins [list $x0 $y0 $x1 $y1]
  }
}

proc band_rects { x0 x1 y0 y1 windows } {
  set rects {}
  set x $x0
  foreach window [lsort -real -index 0 $windows] {
    lassign $window w0 w1
    if { $w0 > $x } {
      lappend rects [list $x $y0 $w0 $y1]
    }
    set x [expr { max($x, $w1) }]
  }
  if { $x < $x1 } {
    lappend rects [list $x $y0 $x1 $y1]
  }
  return $rects
}

# OBSTRUCTION
set output {}
set in_obs 0
set obs_layer {}
set split 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  }
  if { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> obs_layer] } {
    lappend output $line
    continue
  }
  if { $in_obs && $obs_layer == "Metal4" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1] } {
    set south {}
    set north {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set window [list [expr { $px0 - $clearance }] [expr { $px1 + $clearance }]]
      if { $py0 < $y0 + $band } {
        lappend south $window
      } elseif { $py1 > $y1 - $band } {
        lappend north $window
      }
    }
    set rects [list [list $x0 [expr { $y0 + $band }] $x1 [expr { $y1 - $band }]]]
    set rects [concat $rects [band_rects $x0 $x1 $y0 [expr { $y0 + $band }] $south]]
    set rects [concat $rects [band_rects $x0 $x1 [expr { $y1 - $band }] $y1 $north]]
    foreach rect $rects {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
    incr split
    continue
  }
  lappend output $line
}
if { $split != 1 || [llength $pins] == 0 } {
  puts stderr "lane_lef: expected one Metal4 obstruction and Metal4 pins, found $split and [llength $pins]"
  exit 1
}

set handle [open $target_lef w]
puts -nonewline $handle [join $output \n]
close $handle
puts "lane_lef: [llength $pins] Metal4 pins opened in the obstruction"
