# ============================================================================
# hold_fix.tcl   Delay cells before hold-failing loads
# ============================================================================
# repair_timing leaves hold endpoints that it cannot mend (RSZ-0064), most
# of them scan inputs between gated branches of the road builder. A delay
# cell goes in front of each such load pin alone, where its setup slack
# leaves room for it. Each round is timed again before the next.

proc fix_hold_loads {cell rounds setup_room} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 \
                 -group_path_count 1000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    # Paths are invalid once a cell goes in, so only their pins are kept
    set pins {}
    foreach path $paths {
      lappend pins [get_property $path endpoint]
    }
    set done 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set setup [find_timing_paths -path_delay max -to $pin]
      if { [llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $setup_room } {
        puts "hold_fix: $name left, setup slack [get_property [lindex $setup 0] slack]"
        continue
      }
      set net [get_nets -of_objects $pin]
      if { [llength $net] == 0 } {
        continue
      }
      # A tile's input keeps its diode beside it (antenna.tcl)
      if { ![$pin is_top_level_port] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        puts "hold_fix: $name left, a macro pin"
        continue
      }
      if { [catch { insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $pin] \
                      -buffer_name hold_delay_[expr {$inserted + 1}] \
                      -net_name hold_delay_net_[expr {$inserted + 1}] } message] } {
        puts "hold_fix: $name left: $message"
        continue
      }
      incr inserted
      incr done
    }
    puts "hold_fix: round $round, [llength $paths] endpoints, $done delay cells"
    if { $done == 0 } {
      break
    }
  }
  return $inserted
}
