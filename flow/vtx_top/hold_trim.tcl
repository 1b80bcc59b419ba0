# ============================================================================
# hold_trim.tcl   Hold delay cells that setup needs and hold does not
# ============================================================================
# The hold repairs of the tree and routing stages time clock branches on
# estimates; on the routed layout's own extraction some of their delay
# cells then lie on failing setup paths with more hold slack than their
# own delay. On the wire round's layout, beat[2] into ev_p_pos[73] failed
# setup by 0.367 ns through four sg13g2_dlygate4sd3_1 cells while the hold
# path through them had +1.590 ns at slow (run top_paths_n).
#
# hold_trim_cells endpoints margin
#   endpoints  failing setup endpoints whose worst paths are read
#   margin     ns of hold slack that must remain at every corner
# Each delay cell (sg13g2_dlygate*) on those paths whose output has more
# hold slack than its largest delay at the fast corner plus the margin is
# removed, one at a time, the worst setup path first; each removal is
# timed before the next is judged. Returns the names of removed cells.

# Largest delay of each delay cell at the fast corner for the loads that
# hold repair gives them (one or two gate inputs), in ns, with room
set ::hold_trim_delay {
  sg13g2_dlygate4sd3_1 0.32
  sg13g2_dlygate4sd2_1 0.24
  sg13g2_dlygate4sd1_1 0.17
}

proc hold_trim_cells {endpoints margin} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -group_path_count $endpoints \
               -endpoint_path_count 1 -slack_max 0.0]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if { [llength $cell] != 1 } { continue }
      set master [get_property $cell ref_name]
      if { ![dict exists $::hold_trim_delay $master] } { continue }
      set name [get_full_name $cell]
      if { [lsearch -exact $candidates $name] < 0 } { lappend candidates $name }
    }
  }
  set removed {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    set master [[$inst getMaster] getName]
    set output [get_pins -quiet $name/X]
    if { [llength $output] != 1 } { continue }
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if { $hold eq "" || $setup eq "" || $setup >= 0.0 } { continue }
    if { $hold <= [dict get $::hold_trim_delay $master] + $margin } { continue }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if { $in_net eq "NULL" || $out_net eq "NULL" } { continue }
    if { [$in_net isDoNotTouch] || [$out_net isDoNotTouch] || [$inst isDoNotTouch] } { continue }
    if { [llength [$out_net getBTerms]] > 0 } { continue }
    remove_buffers $name
    if { [$block findInst $name] ne "NULL" } {
      puts "hold_trim: $name stayed"
      continue
    }
    lappend removed $name
    puts [format "hold_trim: %s (%s) out, hold %.3f, setup %.3f ns" $name $master $hold $setup]
  }
  puts "hold_trim: [llength $candidates] delay cells on [llength $paths] failing paths, [llength $removed] removed"
  return $removed
}
