# ============================================================================
# closure_lib.tcl   Procedures of the closure round on the routed top
# ============================================================================

# ============================================================================
# Parasitics by corner
# ============================================================================
# The sign-off tool reads its extraction with capacitance at 1.12 times at
# slow, 1.00 at typ and 0.88 at fast (*C_UNIT of its SPEF files). The
# sizing rounds read 1.12 at both corners, so that their hold repair at
# fast saw +0.004 ns where sign-off then read -0.083 ns (top_resize_c,
# top_signoff_i). Each corner now gets its own scale, on the extraction and
# on the placement estimates of new nets.
set ::closure_scales {slow 1.12 fast 0.88 typ 1.00}

proc closure_extract {odb stem log} {
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$stem.spef \
    EXTRACT_RULES=$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules \
    openroad -no_splash -exit -threads 4 $::env(BLOCK_DIR)/extract.tcl \
    > $log 2>@1
  foreach corner $::env(CORNERS) {
    set scale [dict get $::closure_scales $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    if { [exec grep -c "^\\*C_UNIT $scale PF\$" ${stem}_$corner.spef] != 1 } {
      utl::error FLW 973 "closure: capacitance scale $scale not set in ${stem}_$corner.spef"
    }
  }
}

proc closure_parasitics {stem} {
  eco_mode func
  foreach corner $::env(CORNERS) {
    set scale [dict get $::closure_scales $corner]
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.73072E-04}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {$scale * 1.44812E-04}]
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# The timer's pin of a database pin
proc closure_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ============================================================================
# Clock buffers at the tiles' clock pins
# ============================================================================
# The tree builder left each tile's last feed buffer up to 440 um from the
# tile's clock pin, so that the pin saw up to 0.27 ns of slew at fast
# (layout of top_resize_c). A buffer beside the pin now drives the pin and
# its diode, and the long wire only the buffer's input. Returns the new
# buffers.
proc closure_tile_clock_buffers {cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set made {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "vtx_tile" } { continue }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set name [$inst getName]
    # A tile whose clock gate already drives the pin through a buffer
    # beside it keeps that buffer.
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match clkbuf_tile_gate_* [[$driver getInst] getName]] } {
      continue
    }
    set buffer [odb::dbInst_create $block $master tile_clock_$name]
    set feed   [odb::dbNet_create $block tile_clock_net_$name]
    if { $buffer eq "NULL" || $feed eq "NULL" } {
      utl::error FLW 980 "closure: tile_clock_$name could not be made"
    }
    $feed setSigType CLOCK

    # The tile pin and the diode beside it move to the new net
    lassign [$pin getAvgXY] ok px py
    set near [$block micronsToDbu 30]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { continue }
      set load_inst [$load getInst]
      lassign [$load getAvgXY] ok lx ly
      set beside [expr {abs($lx - $px) + abs($ly - $py) <= $near}]
      if { $load_inst eq $inst || ([[$load_inst getMaster] getName] eq "sg13g2_antennanp" && $beside) } {
        $load disconnect
        $load connect $feed
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed

    # Just outside the tile's edge, level with the pin
    lassign [$pin getAvgXY] ok x y
    set box [$inst getBBox]
    set step [expr {[$block micronsToDbu 6]}]
    if { abs($x - [$box xMax]) < abs($x - [$box xMin]) } {
      set x [expr {[$box xMax] + $step}]
    } else {
      set x [expr {[$box xMin] - $step - [$master getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made $buffer
  }
  return $made
}

# The views at the top's margins assume at most `budget` ns of slew at each
# tile's clock pin. The slow corner's slew is the largest, so it is the
# one held to the budget.
proc closure_tile_clock_check {budget} {
  set over 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==vtx_tile"] -filter "name==clk"] {
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "closure: %s slew %.3f ns, arrival %.3f ns, budget %.3f ns" [get_full_name $pin] $slew $arrival $budget]
    if { $slew > $budget } { incr over }
  }
  if { $over > 0 } {
    utl::error FLW 978 "closure: $over tile clock pins over the slew of the tiles' views ($budget ns)"
  }
}

# ============================================================================
# Far clock sinks
# ============================================================================
# Leaf nets of the tree whose sinks lie up to 1.4 mm apart put up to 0.43 ns
# of slew on their farthest clock pins at typ (top_resize_c), against
# 0.15 ns, although their drivers are sg13g2_buf_16 cells. Sinks over
# `limit` at slow are grouped within `radius` um, and each group gets a
# buffer of its own at its centre, on the same leaf net. Returns the
# buffers.
proc closure_split_far_sinks {limit radius cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set reach  [$block micronsToDbu $radius]
  set far {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $limit } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } { continue }
    if { [[[$iterm getInst] getMaster] isBlock] } { continue }
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set made {}
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set groups {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if { abs($x - $gx) + abs($y - $gy) <= $reach } {
          lappend members [list $iterm $x $y]
          set sx 0
          set sy 0
          foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
          }
          set count [llength $members]
          lset groups $index [list [expr {$sx / $count}] [expr {$sy / $count}] $members]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list [list $iterm $x $y]]]
      }
    }
    foreach group $groups {
      lassign $group gx gy members
      set serial [llength $made]
      while { [$block findInst clock_far_$serial] ne "NULL" } { incr serial }
      set buffer [odb::dbInst_create $block $master clock_far_$serial]
      set leaf   [odb::dbNet_create $block clock_far_net_$serial]
      if { $buffer eq "NULL" || $leaf eq "NULL" } {
        utl::error FLW 977 "closure: clock_far_$serial could not be made"
      }
      $leaf setSigType CLOCK
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {int($gx)}] [expr {int($gy)}]
      $buffer setPlacementStatus PLACED
      lappend made $buffer
    }
    puts "closure: $name, [llength $iterms] far sinks in [llength $groups] groups"
  }
  return $made
}

# ============================================================================
# Late clock gates
# ============================================================================
# A clock gate (sg13g2_slgcp_1, the kit's only size) that drives a long wire
# to the first buffer of its branch takes up to 0.47 ns at typ, which put the
# hit buffer's b_addr registers 0.68 ns after the registers' mean at slow
# (top_signoff_h). Each gate behind a register clock pin more than `late`
# ns after the mean gets a buffer beside its output, where the gate's own
# delay is over `slow_gate` ns. Returns the buffers.
proc closure_buffer_late_gates {late slow_gate cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set pins [all_registers -clock_pins]
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set gates {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival < $mean + $late } { continue }
    # Walk the clock net back to the gate
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 6} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } { break }
      set inst [$driver getInst]
      if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
        dict set gates [$inst getName] 1
        break
      }
      set iterm [$inst findITerm A]
      if { $iterm eq "NULL" } { break }
    }
  }
  puts [format "closure: register clock mean %.3f ns, %d gates behind registers %.2f ns late" $mean [dict size $gates] $late]
  set made {}
  foreach name [dict keys $gates] {
    set gate [$block findInst $name]
    set output [$gate findITerm GCLK]
    set delay [expr {[get_property [closure_sta_pin $output] arrival_max_rise]
                     - [get_property [closure_sta_pin [$gate findITerm CLK]] arrival_max_rise]}]
    if { $delay <= $slow_gate } {
      puts [format "closure: %s takes %.3f ns, left" $name $delay]
      continue
    }
    set net [$output getNet]
    set buffer [odb::dbInst_create $block $master gate_drive_[llength $made]]
    set branch [odb::dbNet_create $block gate_drive_net_[llength $made]]
    $branch setSigType CLOCK
    $output disconnect
    $output connect $branch
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    lassign [$output getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    puts [format "closure: %s takes %.3f ns, buffered" $name $delay]
  }
  return $made
}

# ============================================================================
# Setup by sizing along the failing paths
# ============================================================================
# The tool's sizing move left sg13g2_buf_1 cells driving 250 fF of routed
# wire on the worst path (ingest's clear into its counters, 1.4 to 1.6 ns a
# stage) after two rounds (top_resize_c). Each cell on the worst path of a
# failing endpoint whose own delay is over min_delay is tried at every
# larger size of its family. It keeps the size that gives the best slack at
# its own inputs, provided that the drivers of those inputs, whose other
# loads the larger input also slows, lose at most 2 ps; the smallest size
# within 5 ps of the best is kept.
proc closure_cell_slacks {inst} {
  set own 1e9
  set before 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } { continue }
    set slack [get_property [closure_sta_pin $iterm] slack_max]
    if { $slack < $own } { set own $slack }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set slack [get_property [closure_sta_pin $driver] slack_max]
    if { $slack < $before } { set before $slack }
  }
  return [list $own $before]
}

proc closure_larger_cells {master} {
  if { ![regexp {^(.+)_(\d+)$} $master -> family size] } { return {} }
  set larger {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if { ![regexp {^(.+)_(\d+)$} $name -> other other_size] || $other ne $family || $other_size <= $size } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set barred 1 }
    }
    if { !$barred } { lappend larger [list $other_size $name] }
  }
  return [lmap entry [lsort -integer -index 0 -unique $larger] { lindex $entry 1 }]
}

proc closure_size_paths {endpoints passes min_delay} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max 0 \
                 -group_path_count $endpoints -endpoint_path_count 1]
    # Paths are invalid once a cell changes: names and delays are kept
    set delays {}
    foreach path $paths {
      set before ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if { $before ne "" && [get_property $pin direction] eq "output" } {
          set delay [expr {$arrival - $before}]
          set inst [[sta::sta_to_db_pin $pin] getInst]
          set name [$inst getName]
          if { $delay > $min_delay && (![dict exists $delays $name] || [dict get $delays $name] < $delay) } {
            dict set delays $name $delay
          }
        }
        set before $arrival
      }
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $delays]
    set sized 0
    foreach {name delay} $order {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] || [$inst isDoNotTouch] } { continue }
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if { $output eq "" || [eco_is_clock [$output getNet] $inst] } { continue }
      set larger [closure_larger_cells $master]
      if { [llength $larger] == 0 } { continue }
      lassign [closure_cell_slacks $inst] start_slack start_before
      set results [list $master $start_slack]
      foreach cell $larger {
        replace_cell $name $cell
        lassign [closure_cell_slacks $inst] slack before
        if { $before >= min($start_before, $slack) - 0.002 } {
          lappend results $cell $slack
        }
      }
      set best_slack $start_slack
      foreach {cell slack} $results {
        if { $slack > $best_slack } { set best_slack $slack }
      }
      set best $master
      foreach {cell slack} $results {
        if { $slack >= $best_slack - 0.005 } { set best $cell ; break }
      }
      if { $best eq $master || $best_slack < $start_slack + 0.005 } {
        replace_cell $name $master
        continue
      }
      replace_cell $name $best
      incr sized
      puts [format "closure: %s %s to %s (%.3f ns), slack %.3f to %.3f ns" \
              $name $master $best $delay $start_slack $best_slack]
    }
    puts "closure: path sizing pass $pass, [llength $paths] endpoints, [expr {[llength $order] / 2}] cells tried, $sized sized"
    incr total $sized
    if { $sized == 0 } { break }
  }
  return $total
}

# ============================================================================
# Antenna buffers
# ============================================================================
# A net that stays over the antenna ratio after the router's rounds of
# diodes (cfg_conv_y[12] at 253.9 against 200 on the layout of
# top_resize_c) gets a buffer half way between its driver and each gate
# that the report names, so that each half of the wire is charged onto a
# gate of its own. Returns the buffers.
proc closure_antenna_report {report} {
  set nets {}
  if { ![file exists $report] } {
    utl::error FLW 979 "closure: antenna report $report missing"
  }
  set stream [open $report]
  set net ""
  set pin ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net:\s+(\S+)} $line -> name] } {
      set net $name
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name] } {
      set pin $name
    } elseif { $net ne "" && $pin ne "" && [string match "*(VIOLATED)*" $line] } {
      dict lappend nets $net $pin
    }
  }
  close $stream
  return $nets
}

proc closure_antenna_buffers {report cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set made {}
  dict for {name pins} [closure_antenna_report $report] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 976 "closure: antenna net $name not in the database"
    }
    foreach pin_name [lsort -unique $pins] {
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" || [$iterm getNet] ne $net } { continue }
      set serial [llength $made]
      while { [$block findInst antenna_drive_$serial] ne "NULL" } { incr serial }
      set buffer [odb::dbInst_create $block $master antenna_drive_$serial]
      set stub   [odb::dbNet_create $block antenna_drive_net_$serial]
      $iterm disconnect
      $iterm connect $stub
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $stub
      lassign [$iterm getAvgXY] ok x y
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        lassign [$driver getAvgXY] ok dx dy
        set x [expr {($x + $dx) / 2}]
        set y [expr {($y + $dy) / 2}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend made $buffer
      puts "closure: $pin_name on $name buffered against the antenna ratio"
    }
  }
  return $made
}
