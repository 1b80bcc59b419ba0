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

# ============================================================================
# Hold at tile inputs
# ============================================================================
# A tile input's net keeps its diode beside the tile pin, so no cell may go
# in front of the pin. Where a tile input misses hold (at fast, 43 pins by
# up to 0.093 ns on the layout of top_eco_d, the feeder's ring registers
# into tile 1's pair inputs), a delay cell goes in at the net's driver
# instead: the driver moves to a new net into the delay cell, and the delay
# cell drives the old net with its tile pin, its diode and its other loads.
# The cell is the smallest whose delay at fast covers the miss and the
# margin, within the setup slack through the driver less its delay at slow
# and 0.1 ns. Delays are those of the cells at a light load in the kit's
# fast and slow Liberty views.
set ::tile_hold_serial 0
proc delay_tile_inputs {rounds margin} {
  set cells {
    sg13g2_buf_2         0.08 0.22
    sg13g2_dlygate4sd1_1 0.13 0.33
    sg13g2_dlygate4sd2_1 0.17 0.43
    sg13g2_dlygate4sd3_1 0.30 0.75
  }
  set block [ord::get_db_block]
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name==vtx_tile"] -filter "direction==input"]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -to $tile_inputs -slack_max $margin \
                 -group_path_count 1000 -endpoint_path_count 1]
    # Paths are invalid once a cell goes in: pins and slacks are kept
    set misses {}
    foreach path $paths {
      lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    set done 0
    set seen {}
    foreach miss $misses {
      lassign $miss pin slack
      set sta_net [get_nets -quiet -of_objects $pin]
      if { [llength $sta_net] != 1 } {
        puts "hold_fix: [get_full_name $pin] left: no single net"
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
      if { $net eq "NULL" } {
        puts "hold_fix: [get_full_name $pin] left: its net is not in the database"
        continue
      }
      if { [dict exists $seen [$net getName]] } { continue }
      dict set seen [$net getName] 1
      set driver_pin [lindex [get_pins -quiet -of_objects $sta_net -filter "direction==output"] 0]
      if { $driver_pin eq "" } {
        puts "hold_fix: [get_full_name $pin] left: its net has no cell driver"
        continue
      }
      set driver [sta::sta_to_db_pin $driver_pin]
      set setup [find_timing_paths -path_delay max -through $driver_pin]
      set room [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e9}]
      set need [expr {$margin - $slack}]
      set chosen {}
      foreach {cell fast slow} $cells {
        if { $slow + 0.1 > $room } { break }
        set chosen $cell
        if { $fast >= $need } { break }
      }
      if { $chosen eq {} } {
        puts "hold_fix: [get_full_name $pin] left, setup slack $room"
        continue
      }
      # Names go on from the highest in the database, over rounds and modes
      incr ::tile_hold_serial
      while { [$block findInst tile_hold_$::tile_hold_serial] ne "NULL"
              || [$block findNet tile_hold_net_$::tile_hold_serial] ne "NULL" } {
        incr ::tile_hold_serial
      }
      set master [[ord::get_db] findMaster $chosen]
      set cell_inst [odb::dbInst_create $block $master tile_hold_$::tile_hold_serial]
      set cell_net [odb::dbNet_create $block tile_hold_net_$::tile_hold_serial]
      if { $cell_inst eq "NULL" || $cell_net eq "NULL" } {
        utl::error FLW 984 "hold_fix: tile_hold_$::tile_hold_serial could not be made"
      }
      incr inserted
      $driver disconnect
      $driver connect $cell_net
      [$cell_inst findITerm A] connect $cell_net
      [$cell_inst findITerm X] connect $net
      lassign [$driver getAvgXY] ok x y
      if { !$ok } {
        set box [[$driver getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $cell_inst setLocation $x $y
      $cell_inst setPlacementStatus PLACED
      incr done
      puts [format "hold_fix: %s at %.3f ns: %s after %s (setup room %.3f ns)" \
        [get_full_name $pin] $slack $chosen [[$driver getInst] getName] $room]
    }
    puts "hold_fix: tile inputs round $round, [llength $misses] pins, $done delay cells"
    if { $done == 0 } {
      break
    }
  }
  return $inserted
}
