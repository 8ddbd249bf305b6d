# HELPERS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "integration figures: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "integration figures: $name = $::env($name) is missing"
  }
  return $::env($name)
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
}

proc size_um {box} {
  return "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
}

proc span {axis first last} {
  if {$first == $last} {
    return "$axis = [um $first] um"
  }
  return "$axis = [um $first] to [um $last] um"
}

proc count {number noun} {
  return [expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc supply {sig_type} {
  return [expr {$sig_type in {POWER GROUND}}]
}

proc by_level {layers} {
  return [lsort -command {apply {{a b} {
    expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
  }}} $layers]
}

# Bit names to buses, e.g. adc_data[0] .. adc_data[127] to adc_data[127:0].
proc buses {names} {
  set indices [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend indices $base $index
    } else {
      dict set indices $name {}
    }
  }
  set result {}
  dict for {base bits} $indices {
    if {$bits eq ""} {
      lappend result $base
      continue
    }
    set bits [lsort -integer -unique $bits]
    set low [lindex $bits 0]
    set high $low
    foreach bit [concat [lrange $bits 1 end] {{}}] {
      if {$bit ne "" && $bit == $high + 1} {
        set high $bit
        continue
      }
      lappend result [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
      set low $bit
      set high $bit
    }
  }
  return $result
}

# LEVEL FIGURES
proc outline {level block} {
  set die [$block getDieArea]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "integration figures: $level has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set sites [expr {double([$die dx]) / [$site getWidth]}]
  set heights [expr {double([$die dy]) / [$site getHeight]}]
  set row_ys [lsort -unique [lmap row $rows {lindex [$row getOrigin] 1}]]
  puts "$level outline: [size_um $die] um, [format %g $sites] sites by [format %g $heights] rows of [$site getName]\
    ([um [$site getWidth]] x [um [$site getHeight]] um)"
  puts "$level core: [box_um [$block getCoreArea]], [llength $row_ys] rows in [llength $rows] row segments"

  foreach grid [$block getTrackGrids] {
    set tracks {}
    foreach axis {X Y} {
      for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lassign [$grid getGridPattern$axis $index] origin count step
        lappend tracks "[string tolower $axis] [um $step] from [um $origin] ($count)"
      }
    }
    puts "$level tracks [[$grid getTechLayer] getName]: [join $tracks {, }]"
  }
}

# Path segments and patches count as wire shapes on their layer. Vias are counted apart, because a via onto a
# cell pin puts a shape on Metal1 without any Metal1 wiring.
proc signal_layers {level block} {
  set shapes [dict create]
  set via_layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[supply [$net getSigType]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set drawing 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
        set drawing 0
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        if {$drawing} {
          dict incr shapes [[$decoder getLayer] getName]
        }
        set drawing 1
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        dict incr shapes [[$decoder getLayer] getName]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend via_layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        set drawing 1
      }
    }
  }
  if {[dict size $shapes] == 0} {
    error "integration figures: $level has no routed signal wire"
  }
  set layers [by_level [dict keys $shapes]]
  set via_layers [by_level [lsort -unique $via_layers]]
  puts "$level signal wires: [lindex $layers 0] to [lindex $layers end]\
    ([join [lmap layer $layers {list $layer [dict get $shapes $layer]}] {, }] shapes)"
  puts "$level signal vias: [lindex $via_layers 0] to [lindex $via_layers end]"
}

proc supply_pins {level block} {
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "integration figures: $level has no $name pin"
    }
    set layers [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[dict size $layers] == 0} {
      error "integration figures: $level pin $name has no shape"
    }
    set counts [lmap layer [by_level [dict keys $layers]] {list $layer [dict get $layers $layer]}]
    puts "$level supply pin $name: [join $counts {, }] shapes"
  }
}

proc macros {level block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
      lassign [$inst getLocation] x y
      puts "$level macro [$inst getName] ([[$inst getMaster] getName]): [$inst getOrient] at ([um $x], [um $y]),\
        box [box_um [$inst getBBox]]"
    }
  }
  if {[llength $found] == 0} {
    error "integration figures: $level holds no macro"
  }
  return $found
}

# PIN RANGES
# Pins are grouped by edge and layer, then split into ranges wherever two neighbours lie more than
# range_gap um apart. The pin placer scatters the bits of a bus inside its region with gaps of some 30 um, and
# separate interfaces lie hundreds of um apart. Within a range each bus is listed with the span of its bits.
set range_gap 100.0

proc pin_map {level block} {
  set die [$block getDieArea]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[supply [$bterm getSigType]]} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      error "integration figures: $level pin [$bterm getName] has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    set distances [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$edge in {west east}} {
      set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    dict lappend groups [list $edge [[$box getTechLayer] getName]] [list $position [$bterm getName] [size_um $box]]
  }
  if {[dict size $groups] == 0} {
    error "integration figures: $level has no signal pin"
  }

  set gap [expr {round($::range_gap * $::dbu)}]
  foreach edge {west east south north} {
    foreach key [lsort [dict keys $groups [list $edge *]]] {
      set layer [lindex $key 1]
      set axis [expr {$edge in {west east} ? "y" : "x"}]
      set pins [lsort -real -index 0 [dict get $groups $key]]
      set ranges {}
      set current {}
      foreach pin $pins {
        if {[llength $current] && [lindex $pin 0] - [lindex $current end 0] > $gap} {
          lappend ranges $current
          set current {}
        }
        lappend current $pin
      }
      lappend ranges $current

      foreach range $ranges {
        set names [lmap pin $range {lindex $pin 1}]
        set sizes [lsort -unique [lmap pin $range {lindex $pin 2}]]
        puts "$level pins $edge $layer: [count [llength $range] pin],\
          [span $axis [lindex $range 0 0] [lindex $range end 0]], pin [join $sizes {, }] um, [join [buses $names] {, }]"

        # Bits of one bus farther apart than the range gap are listed as separate spans.
        set spans {}
        set bases [dict create]
        foreach pin $range {
          dict lappend bases [regsub {\[[0-9]+\]$} [lindex $pin 1] {}] $pin
        }
        dict for {base bits} $bases {
          set span {}
          foreach bit [concat $bits {{}}] {
            if {[llength $span] && ($bit eq "" || [lindex $bit 0] - [lindex $span end 0] > $gap)} {
              lappend spans [list [lindex $span 0 0] [lindex $span end 0] [buses [lmap pin $span {lindex $pin 1}]] \
                [llength $span]]
              set span {}
            }
            lappend span $bit
          }
        }
        foreach span [lsort -real -index 0 $spans] {
          lassign $span first last names number
          puts "$level pins $edge $layer:   [join $names {, }], [count $number pin], [span $axis $first $last]"
        }
      }
    }
  }
}

# LEF MACROS
proc abstract {level path} {
  set library [odb::read_lef [ord::get_db] $path]
  set masters [$library getMasters]
  if {[llength $masters] != 1} {
    error "integration figures: $path holds [llength $masters] macros, one expected"
  }
  set master [lindex $masters 0]
  puts "$level abstract $path (OpenROAD LEF reader): [$master getName], CLASS [$master getType],\
    [um [$master getWidth]] x [um [$master getHeight]] um"

  set signal_layers [dict create]
  set pin_shapes [dict create]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend layers $layer
        dict lappend pin_shapes $layer [list [$mterm getName] [supply [$mterm getSigType]] $box]
      }
    }
    if {[supply [$mterm getSigType]]} {
      set sizes [dict create]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr sizes "[size_um $box] um on [[$box getTechLayer] getName]"
        }
      }
      if {[dict size $sizes] == 0} {
        error "integration figures: $level abstract pin [$mterm getName] has no shape"
      }
      puts "$level abstract supply pin [$mterm getName] ([$mterm getSigType]): [tcl::mathop::+ {*}[dict values $sizes]]\
        shapes, [join [lmap {size number} $sizes {string cat "$number of $size"}] {, }]"
    } else {
      foreach layer [lsort -unique $layers] {
        dict incr signal_layers $layer
      }
    }
  }
  if {[dict size $signal_layers] == 0} {
    error "integration figures: $level abstract has no signal pin"
  }
  puts "$level abstract signal pins: [join [lmap layer [by_level [dict keys $signal_layers]] {
    list [dict get $signal_layers $layer] on $layer}] {, }]"

  set obstructions [$master getObstructions]
  if {[llength $obstructions] == 0} {
    error "integration figures: $level abstract has no obstruction"
  }
  foreach box $obstructions {
    set layer [[$box getTechLayer] getName]
    set past {}
    foreach {edge beyond} [list \
      west [expr {-[$box xMin]}] east [expr {[$box xMax] - [$master getWidth]}] \
      south [expr {-[$box yMin]}] north [expr {[$box yMax] - [$master getHeight]}]] {
      if {$beyond > 0} {
        lappend past "[um $beyond] um past $edge"
      }
    }
    # A pin counts as covered when one of its shapes on the layer overlaps the rectangle.
    set covered [dict create]
    set pins [dict create]
    if {[dict exists $pin_shapes $layer]} {
      foreach shape [dict get $pin_shapes $layer] {
        lassign $shape name is_supply pin_box
        set kind [expr {$is_supply ? "supply" : "signal"}]
        dict set pins $kind $name 1
        if {[overlaps $box $pin_box]} {
          dict set covered $kind $name 1
        }
      }
    }
    set cover_text [lmap kind [dict keys $pins] {
      format "%d of %d %s pins" [expr {[dict exists $covered $kind] ? [dict size [dict get $covered $kind]] : 0}] \
        [dict size [dict get $pins $kind]] $kind
    }]
    puts "$level abstract OBS $layer: [box_um $box],\
      [expr {[llength $past] ? [join $past {, }] : {inside the outline}}],\
      [expr {[llength $cover_text] ? "covers [join $cover_text {, }] on $layer" : "no pin on $layer"}]"
  }
}

# INPUTS
set top_odb [input TOP_ODB]
set lane_odb [input LANE_ODB]
set lane_lef [input LANE_LEF]
set top_lef {}
if {[info exists ::env(TOP_LEF)]} {
  set top_lef [input TOP_LEF]
}

read_db $top_odb
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_odb
set lane [[$lane_db getChip] getBlock]
if {[[$lane_db getTech] getDbUnitsPerMicron] != $dbu} {
  error "integration figures: the two databases differ in database units"
}

# OUTLINE AND ORIENTATION
outline top $top
signal_layers top $top
supply_pins top $top
set top_macros [macros top $top]
outline lane $lane
signal_layers lane $lane
supply_pins lane $lane
macros lane $lane

# LANE ROW AND CHANNELS
set lanes [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $top_macros {expr {[[$inst getMaster] getName] eq [$lane getName] ? $inst : [continue]}}]]
if {[llength $lanes] == 0} {
  error "integration figures: $top_odb holds no instance of [$lane getName]"
}
foreach west $lanes east [concat [lrange $lanes 1 end] {{}}] {
  if {$east eq ""} {
    puts "top lane [$west getName]: easternmost, no channel"
  } else {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    puts "top lane [$west getName]: channel to [$east getName] [um $channel] um"
  }
}

# PIN MAP
pin_map top $top
pin_map lane $lane

# ABSTRACTS
abstract lane $lane_lef
if {$top_lef eq ""} {
  puts "top abstract: TOP_LEF is not set, not read"
} else {
  abstract top $top_lef
}

# POWER
# The TopMetal2 straps are the non-via TopMetal2 shapes of the supply nets' special wiring.
set centres [dict create]
foreach name {VDD VSS} {
  set net [$top findNet $name]
  if {$net eq "NULL"} {
    error "integration figures: the top has no net $name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] == 0} {
    error "integration figures: the top has no TopMetal2 strap on $name"
  }
  set upright [lmap box $straps {expr {[$box getDX] < [$box getDY] ? $box : [continue]}}]
  if {[llength $upright]} {
    error "integration figures: [llength $upright] TopMetal2 straps of $name run upright, horizontal expected"
  }
  set ys [lsort -real [lmap box $straps {expr {([$box yMin] + [$box yMax]) / 2.0}}]]
  set widths [lsort -unique [lmap box $straps {um [$box getDY]}]]
  set extents [lsort -unique [lmap box $straps {list [um [$box xMin]] [um [$box xMax]]}]]
  set pitches [lsort -unique [lmap lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {um [expr {$upper - $lower}]}]]
  dict set centres $name $ys
  if {[llength $pitches] == 0} {
    error "integration figures: the top has one TopMetal2 strap on $name, no pitch"
  }
  puts "top TopMetal2 $name: [count [llength $straps] {horizontal strap}], width [join $widths {, }] um,\
    pitch [join $pitches {, }] um"
  puts "top TopMetal2 $name: centre lines y = [um [lindex $ys 0]] to [um [lindex $ys end]] um,\
    x = [join [lmap extent $extents {join $extent { to }}] {, }] um"
}
set offsets {}
foreach vdd [dict get $centres VDD] vss [dict get $centres VSS] {
  if {$vdd ne "" && $vss ne ""} {
    lappend offsets [um [expr {$vdd - $vss}]]
  }
}
set offsets [lsort -unique $offsets]
puts "top TopMetal2 VDD above VSS by [join $offsets {, }] um"
