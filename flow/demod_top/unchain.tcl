# BUFFER CHAINS LEFT BY SETUP REPAIR
# repair_timing can leave a run of its own buffers in series, each driving only the next one a few microns away,
# which is delay and nothing else: in TR9's placement 44 sg13g2_buf_1 in a 40 um patch carried the worst path
# (u_correlator.threshold to sync_skew, -2.402 ns). remove_chained_buffers removes every repair buffer whose one
# load is another repair buffer of the same cell within max_um, and returns how many it removed. Repeaters along a
# long wire lie farther apart and stay. The caller repairs setup again afterwards.
proc remove_chained_buffers { { max_um 50.0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set out [$inst findITerm X]
    if { $out eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if { ![string match rebuffer* [$next getName]] || [[$next getMaster] getName] ne [[$inst getMaster] getName] } {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if { (abs($x1 - $x0) + abs($y1 - $y0)) <= $max_um * $dbu } {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no argument removes every buffer, the clock tree too.
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
  puts "remove_chained_buffers: [llength $names] chained repair buffers removed"
  return [llength $names]
}
