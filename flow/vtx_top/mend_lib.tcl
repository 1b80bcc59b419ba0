# ============================================================================
# mend_lib.tcl   Procedures of the mend stage on the routed top
# ============================================================================
# Used by mend.tcl, with wires_lib.tcl, closure_lib.tcl, eco_lib.tcl and
# hold_fix.tcl.

# ============================================================================
# Loads at the end of deep repair trees
# ============================================================================
# On the layout finished after the limits stage (top_signoff_v) the worst
# setup path ran from the road builder's state[2] into its read clock
# gate's enable through twelve buffers in a row, 2.37 ns, that wander
# from y = 714 to 1,308 um and back while the load lies 533 um from the
# tree's root. Each path within `margin` ns of failing that passes a run
# of at least `min_run` buffers whose delay, from the root driver's output
# to the load pin after the run, is over `min_delay` ns gets a direct
# chain of `cell` buffers from the root net to that load pin, one every
# `spacing` um along the straight line, the first beside the root driver.
# The tree keeps its other loads. Nets on tile pins (dont_touch during the
# stage) and macro, tile and clock pins are left. Returns the buffers.
proc mend_bypass_trees {endpoints margin min_run min_delay cell spacing} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $margin \
               -group_path_count $endpoints -endpoint_path_count 1]
  # Paths are invalid once a cell goes in: the runs are gathered first,
  # one a load pin, as database objects and delays
  set runs {}
  foreach path $paths {
    set root ""
    set root_arrival 0.0
    set count 0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        set root ""
        set count 0
        continue
      }
      set master [[$iterm getInst] getMaster]
      set is_buffer [regexp {^sg13g2_buf_\d+$} [$master getName]]
      if { [get_property $pin direction] eq "output" } {
        if { $is_buffer } {
          if { $count == 0 } {
            set root $previous
            set root_arrival $previous_arrival
          }
          incr count
        } else {
          set count 0
        }
        set previous $iterm
        set previous_arrival $arrival
        continue
      }
      # An input pin: the end of a run when its cell is no buffer
      if { !$is_buffer && $count >= $min_run && $root ne "" } {
        set delay [expr {$arrival - $root_arrival}]
        if { $delay > $min_delay && (![dict exists $runs $iterm] || [lindex [dict get $runs $iterm] 1] < $delay) } {
          dict set runs $iterm [list $root $delay $count]
        }
      }
      if { !$is_buffer } { set count 0 }
    }
  }
  set master [[ord::get_db] findMaster $cell]
  set made {}
  dict for {load run} $runs {
    lassign $run root delay count
    set load_inst [$load getInst]
    set root_inst [$root getInst]
    set load_net [$load getNet]
    set root_net [$root getNet]
    set name "[$load_inst getName]/[[$load getMTerm] getName]"
    if { [[$load_inst getMaster] isBlock] || [[$root_inst getMaster] isBlock]
         || [$load_net isDoNotTouch] || [$root_net isDoNotTouch]
         || [eco_is_clock $root_net $root_inst] || [$load_net getSigType] ne "SIGNAL" } {
      puts [format "mend: %s, %d buffers in %.3f ns, left" $name $count $delay]
      continue
    }
    lassign [$root getAvgXY] ok x0 y0
    lassign [$load getAvgXY] ok2 x1 y1
    if { !$ok || !$ok2 } { continue }
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set stages [expr {max(1, int(ceil($distance / double($spacing))))}]
    # Both nets change: each is made anew (wires_fresh_net)
    set base [wires_new_name tree_bypass]
    set root_net [wires_fresh_net $root_net ${base}_root]
    set load_net [wires_fresh_net [$load getNet] ${base}_load]
    $load disconnect
    set input $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set bname [expr {$stage == 0 ? $base : [wires_new_name tree_bypass]}]
      set buffer [odb::dbInst_create $block $master $bname]
      set output [odb::dbNet_create $block ${bname}_net]
      if { $buffer eq "NULL" || $output eq "NULL" } {
        utl::error FLW 940 "mend: $bname could not be made"
      }
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      set fraction [expr {double($stage) / $stages}]
      $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      lappend made $buffer
      set input $output
    }
    $load connect $input
    puts [format "mend: %s, %d buffers in %.3f ns from %s, %.0f um away: %d %s in a direct chain" \
            $name $count $delay [$root_inst getName] $distance $stages $cell]
  }
  puts "mend: [llength $paths] endpoints within $margin ns, [dict size $runs] runs of buffers, [llength $made] buffers"
  return $made
}

# ============================================================================
# SRAM clock pins, judged at the worst register
# ============================================================================
# The Top-Level Floorplan, section 4, clocks each SRAM within 150 ps of the
# registers that capture its outputs, and the clock report judges the
# register farthest from the pin. The wire round judged their mean, so
# that u_align_0's A_CLK stayed 190 ps after its earliest register with
# the mean 94 ps off (top_clock_v); and it weighed a delay cell's delay at
# slow against the hold room at the SRAM's inputs, which is read at fast,
# so that u_hit_buffer_1x's B_CLK stayed 162 ps before its registers with
# 0.141 ns of hold room. Here each pin with capture registers more than
# `limit` ns before it first delays those registers (within each one's own
# room: its outputs' setup slack and its data pins' hold slack, less
# `margin`); then, if registers remain more than `limit` ns after the pin,
# the pin gets a delay cell, as much as the earliest register allows, within
# the setup slack from its outputs and the hold slack at its inputs less
# `margin`. `cells` gives each cell's name and its delay at slow and at
# fast. Returns the count of cells.
proc mend_pick_cell {cells need setup_room hold_room} {
  set chosen ""
  foreach {cell slow fast} $cells {
    if { $slow > $setup_room || $fast > $hold_room } { break }
    set chosen $cell
    if { $slow >= $need } { break }
  }
  return $chosen
}

proc mend_sram_clocks {limit margin cells} {
  set block [ord::get_db_block]
  set edits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] eq "vtx_tile" } { continue }
    dict for {side port} [wires_sram_ports $inst] {
      if { ![dict exists $port clock] || ![dict exists $port outputs] } { continue }
      set clock [dict get $port clock]
      set outputs [lmap iterm [dict get $port outputs] { closure_sta_pin $iterm }]
      # Endpoints first, arrivals after (wires_sram_clocks)
      set registers {}
      foreach path [find_timing_paths -path_delay max -through $outputs \
                      -group_path_count 1000 -endpoint_path_count 1] {
        if { [catch { sta::sta_to_db_pin [get_property $path endpoint] } iterm] || $iterm eq "NULL" } { continue }
        lappend registers [$iterm getInst]
      }
      set times {}
      foreach register $registers {
        if { ![wires_is_flop $register] } { continue }
        set arrival [get_property [closure_sta_pin [$register findITerm CLK]] arrival_max_rise]
        if { $arrival ne "" && [string is double $arrival] } {
          dict set times $register $arrival
        }
      }
      if { [dict size $times] == 0 } { continue }
      set pin_time [get_property [closure_sta_pin $clock] arrival_max_rise]
      set line [format "mend: %s/%s_CLK at %.3f ns, %d registers" [$inst getName] $side $pin_time [dict size $times]]
      # Registers more than `limit` before the pin
      set delayed 0
      dict for {register arrival} $times {
        set early [expr {$pin_time - $arrival}]
        if { $early <= $limit } { continue }
        lassign [wires_register_room [list $register]] setup_room hold_room
        set chosen [mend_pick_cell $cells [expr {$early - $limit + 0.03}] \
                      [expr {$setup_room - $margin}] [expr {$hold_room - $margin}]]
        if { $chosen eq "" } {
          puts [format "%s: %s %.3f ns before it left, room %.3f ns setup, %.3f ns hold" \
                  $line [$register getName] $early $setup_room $hold_room]
          continue
        }
        wires_delay_pin [$register findITerm CLK] $chosen sram_capture
        dict set times $register [expr {$arrival + [mend_cell_delay $cells $chosen]}]
        incr delayed
        incr edits
      }
      # Registers more than `limit` after the pin: the pin moves later,
      # by no more than the earliest register allows
      set times_sorted [lsort -real [dict values $times]]
      set late [expr {[lindex $times_sorted end] - $pin_time}]
      set slack_early [expr {[lindex $times_sorted 0] - $pin_time + $limit}]
      if { $late > $limit } {
        set out_slack 1e9
        foreach pin $outputs {
          set slack [get_property $pin slack_max]
          if { $slack ne "" && $slack < $out_slack } { set out_slack $slack }
        }
        set in_slack 1e9
        if { [dict exists $port inputs] } {
          foreach iterm [dict get $port inputs] {
            set slack [get_property [closure_sta_pin $iterm] slack_min]
            if { $slack ne "" && $slack < $in_slack } { set in_slack $slack }
          }
        }
        set chosen [mend_pick_cell $cells [expr {$late - $limit + 0.03}] \
                      [expr {min($out_slack - $margin, $slack_early)}] [expr {$in_slack - $margin}]]
        if { $chosen eq "" } {
          puts [format "%s, latest %+.3f ns from it, left: room %.3f ns setup, %.3f ns hold, %.3f ns to the earliest register" \
                  $line $late $out_slack $in_slack $slack_early]
        } else {
          wires_delay_pin $clock $chosen sram_clock
          incr edits
          puts [format "%s, latest %+.3f ns from it: %s before it" $line $late $chosen]
        }
      }
      if { $delayed > 0 } {
        puts "$line: $delayed registers delayed"
      }
    }
  }
  return $edits
}

proc mend_cell_delay {cells name} {
  foreach {cell slow fast} $cells {
    if { $cell eq $name } { return $slow }
  }
  return 0.0
}

# ============================================================================
# Load limits with room for the route
# ============================================================================
# Each ECO route lays again the nets on tile, macro and port pins and those
# of every cell that its legalization moves, and some come out longer: on
# the layout of top_limits_v, 9 drivers that the stage had left under the
# 300 fF load limit ended 3 to 20 fF over it, 8 of them on tile inputs with
# about 1,000 um of wire. The 300 fF limit is the library's for the
# smallest drive of each cell (sg13g2_buf_1, nand2_1, sdfrbpq_1 and their
# kind); the next size up has 600 fF or more. Here, after the limits
# themselves (eco_size_up_drivers, wires_electrical), each such driver
# whose load is over `fraction` of 300 fF goes one size up. A lower limit
# for the whole design would also take in every larger driver over it: a
# trial at 85% sized 1,581 drivers and buffered 1,167 nets, and setup went
# from -0.035 to -0.918 ns (top_mend_w, stopped). The design-wide limit is
# set only for the report and lifted after it.
proc mend_electrical {fraction spef cell report} {
  puts "mend: [eco_size_up_drivers 3] drivers sized up"
  wires_parasitics $spef
  wires_electrical $cell $report
  wires_parasitics $spef
  puts "mend: [mend_size_smallest_drives $fraction $report.room] drivers of the smallest drive sized up for room"
  wires_parasitics $spef
}

proc mend_size_smallest_drives {fraction report} {
  set limit [expr {0.3 * $fraction}]
  set_max_capacitance $limit [current_design]
  report_check_types -max_capacitance -violators -format end > $report
  # No library limit reaches 100 pF, so this lifts the design-wide one
  set_max_capacitance 100 [current_design]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set sized 0
  set seen {}
  foreach line $lines {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name load] } { continue }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set inst [$iterm getInst]
    if { [dict exists $seen [$inst getName]] } { continue }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [eco_is_clock [$iterm getNet] $inst] } { continue }
    if { ![regexp {_1$} $master] } { continue }
    set larger [eco_larger_cell $master 1]
    if { $larger eq "" } {
      puts "mend: $name ($master) at $load pF has no larger size, left"
      continue
    }
    replace_cell [$inst getName] $larger
    incr sized
    puts "mend: $name ($master) at $load pF, $larger"
  }
  return $sized
}
