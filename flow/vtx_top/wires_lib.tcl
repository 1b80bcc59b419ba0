# ============================================================================
# wires_lib.tcl   Procedures of the wire round on the routed top
# ============================================================================
# Used by wires.tcl, with closure_lib.tcl, eco_lib.tcl and hold_fix.tcl.

# ============================================================================
# Names and geometry
# ============================================================================
# A free instance name with `prefix`, whose nets are to take the
# suffixes _net and _load
set ::wires_serial 0
proc wires_new_name {prefix} {
  set block [ord::get_db_block]
  while { [$block findInst ${prefix}_$::wires_serial] ne "NULL"
          || [$block findNet ${prefix}_${::wires_serial}_net] ne "NULL"
          || [$block findNet ${prefix}_${::wires_serial}_load] ne "NULL" } {
    incr ::wires_serial
  }
  set name ${prefix}_$::wires_serial
  incr ::wires_serial
  return $name
}

# Half the perimeter of the box round a net's pins, in um
proc wires_net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } { continue }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] < 2 } { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set block [ord::get_db_block]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
                / [$block getDbUnitsPerMicron]}]
}

# ============================================================================
# Parasitics of a changing layout
# ============================================================================
# read_spef drops the parasitics that estimate_parasitics gave before it,
# so that closure_parasitics (closure_lib.tcl), which estimates and then
# reads the extraction, leaves every net missing from the extraction with
# no wire at all. The closure round and the touch-up ran so. On the layout
# of top_wires_t the wire round saw +0.117 ns of setup slack and no driver
# over its load limit that way; with the estimates of its new nets the
# same database read -0.478 ns, and routed it read -0.616 ns with 13
# drivers over the limit (a probe on sign-off's database of top_signoff_u).
# Here the round's database is estimated, the estimate is written out, and
# spef_merge.py puts it in place of each net that the extraction does not
# name or names with other pins; the timer reads that one file a corner.
# Estimates over 0.06 pF count 1.35 times (spef_merge.py).
proc wires_parasitics {stem} {
  eco_mode func
  foreach corner $::env(CORNERS) {
    set scale [dict get $::closure_scales $corner]
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.73072E-04}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {$scale * 1.44812E-04}]
  }
  estimate_parasitics -placement -spef_file ${stem}_estimate.spef
  foreach corner $::env(CORNERS) {
    set estimate ${stem}_estimate_$corner.spef
    if { ![file exists $estimate] } {
      utl::error FLW 957 "wires: no estimate $estimate"
    }
    puts [exec python3 $::env(BLOCK_DIR)/spef_merge.py ${stem}_$corner.spef $estimate \
            ${stem}_merged_$corner.spef 0.06 1.35]
    read_spef -corner $corner ${stem}_merged_$corner.spef
  }
}

# ============================================================================
# Nets that change
# ============================================================================
# The extraction names a net's pins. Once a driver or some loads leave a
# net, its extracted network no longer fits it (STA-1651), and the timer
# would give the remaining pins the whole old wire. Each net that changes
# is therefore made anew under a fresh name, with all its pins, and the old
# one goes with its wires: the new nets are timed on placement estimates
# until the end of the stage and routed again. A net on a port keeps its
# name. Returns the net that holds the pins.
#
# A net on a tile pin is marked dont_touch during the round
# (eco_hold_tile_nets), so that no repair puts a cell between the pin and
# its diode; the new net keeps the mark, and the callers lift it only for
# their own edit at the driver's end.
proc wires_fresh_net {net name} {
  if { [llength [$net getBTerms]] > 0 } { return $net }
  set block [ord::get_db_block]
  set fresh [odb::dbNet_create $block $name]
  if { $fresh eq "NULL" } {
    utl::error FLW 962 "wires: net $name could not be made"
  }
  $fresh setSigType [$net getSigType]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh setDoNotTouch $held
  return $fresh
}

# ============================================================================
# A buffer beside a driver
# ============================================================================
# The driver moves to a new net into the buffer, and the buffer drives the
# net's wire and its loads. The buffer stands beside the driver, or the
# fraction `toward` of the way from the driver to the loads' centre.
# Returns the buffer.
proc wires_buffer_driver {driver cell prefix {toward 0.0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set name   [wires_new_name $prefix]
  set net    [wires_fresh_net [$driver getNet] ${name}_load]
  set buffer [odb::dbInst_create $block $master $name]
  set stub   [odb::dbNet_create $block ${name}_net]
  if { $buffer eq "NULL" || $stub eq "NULL" } {
    utl::error FLW 960 "wires: $name could not be made"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $driver disconnect
  $driver connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  $net setDoNotTouch $held
  lassign [$driver getAvgXY] ok x y
  if { !$ok } {
    set box [[$driver getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  if { $toward > 0.0 } {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] eq $buffer } { continue }
      lassign [$iterm getAvgXY] ok lx ly
      if { !$ok } { continue }
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      incr count
    }
    if { $count > 0 } {
      set x [expr {int($x + $toward * ($sx / $count - $x))}]
      set y [expr {int($y + $toward * ($sy / $count - $y))}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The output of an instance, or empty
proc wires_output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# ============================================================================
# A delay cell before a load pin
# ============================================================================
# The pin moves to a new net behind the cell, and the net that it leaves,
# with the cell's input, is made anew (wires_fresh_net). The cell stands at
# the pin. Returns the cell.
proc wires_delay_pin {iterm cell prefix} {
  set block [ord::get_db_block]
  set name  [wires_new_name $prefix]
  set type  [[$iterm getNet] getSigType]
  set net   [wires_fresh_net [$iterm getNet] ${name}_load]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set late  [odb::dbNet_create $block ${name}_net]
  if { $inst eq "NULL" || $late eq "NULL" } {
    utl::error FLW 959 "wires: $name could not be made"
  }
  $late setSigType $type
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $late
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $late
  $net setDoNotTouch $held
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The largest of `cells` (name and delay) whose delay is within `allowed`,
# stopping at the first that covers `need`; empty when none fits
proc wires_pick_cell {cells need allowed} {
  set chosen ""
  foreach {cell delay} $cells {
    if { $delay > $allowed } { break }
    set chosen $cell
    if { $delay >= $need } { break }
  }
  return $chosen
}

# ============================================================================
# Long wires on failing paths
# ============================================================================
# On the touch-up's layout single cells of the worst setup paths took 0.8
# to 1.7 ns each, a weak driver (sg13g2_o21ai_1, nand4_1, nand2_2) charging
# 270 to 550 um of wire to its load (timing of the sign-off database of
# top_signoff_k, run top_paths_k): the ingest's region select into its event
# counters, the road builder's hit flags into its read gate and its centre
# sums. Each driver on the worst path of an endpoint within `margin` ns of
# failing whose own delay is over `min_delay` ns, and whose net spans more
# than `min_length` um, gets a `cell` buffer, which drives the wire
# instead: beside a logic cell or a small buffer, and half way to the
# loads' centre after a buffer of four or more, whose own drive the wire's
# resistance limits. Drivers that are buffers of this round, clock nets and
# the tiles' and macros' own pins are left. Returns the buffers.
proc wires_buffer_long_stages {endpoints margin min_delay min_length cell} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $margin \
               -group_path_count $endpoints -endpoint_path_count 1]
  # Paths are invalid once a cell goes in: names and delays are kept
  set stages {}
  foreach path $paths {
    set before ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $before ne "" && [get_property $pin direction] eq "output" } {
        set delay [expr {$arrival - $before}]
        set iterm [sta::sta_to_db_pin $pin]
        if { $delay > $min_delay && $iterm ne "NULL" } {
          if { ![dict exists $stages $iterm] || [dict get $stages $iterm] < $delay } {
            dict set stages $iterm $delay
          }
        }
      }
      set before $arrival
    }
  }
  set made {}
  foreach {driver delay} [lsort -real -decreasing -stride 2 -index 1 $stages] {
    set inst [$driver getInst]
    set name [$inst getName]/[[$driver getMTerm] getName]
    set net [$driver getNet]
    if { [[$inst getMaster] isBlock] || [eco_is_clock $net $inst] } { continue }
    if { [string match wire_drive_* [$inst getName]] } { continue }
    set length [wires_net_length $net]
    if { $length <= $min_length } {
      puts [format "wires: %s (%s) %.3f ns on %.0f um, left" $name [[$inst getMaster] getName] $delay $length]
      continue
    }
    set toward [expr {[regexp {^sg13g2_buf_(4|8|16)$} [[$inst getMaster] getName]] ? 0.5 : 0.0}]
    set buffer [wires_buffer_driver $driver $cell wire_drive $toward]
    lappend made $buffer
    puts [format "wires: %s (%s) %.3f ns on %.0f um of %s, buffered by %s" \
            $name [[$inst getMaster] getName] $delay $length [$net getName] [$buffer getName]]
  }
  puts "wires: [llength $paths] endpoints within $margin ns, [expr {[llength $stages] / 2}] slow stages, [llength $made] buffers"
  return $made
}

# ============================================================================
# Load and slew limits that sizing leaves
# ============================================================================
# After eco_size_up_drivers, a net still over its load or slew limit has a
# driver with no larger size: an SRAM output (64 fF), an sg13g2_buf_16 or a
# cell such as nor2_2 (300 fF). An SRAM output or a logic cell gets a
# `cell` buffer beside it; a largest buffer keeps its nearer loads, and the
# farther half moves to a `cell` buffer at their centre. Returns the
# buffers.
proc wires_electrical {cell report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators -format end > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets {}
  foreach line $lines {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name] } { continue }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
    dict set nets [[$iterm getNet] getName] 1
  }
  set made {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [eco_is_clock $net $inst] } { continue }
    if { [$master isBlock] && [$master getName] eq "vtx_tile" } {
      puts "wires: $name, driven by a tile pin, left"
      continue
    }
    if { [$master getName] ne "sg13g2_buf_16" } {
      set buffer [wires_buffer_driver $driver $cell wire_limit]
      lappend made $buffer
      puts "wires: $name ([$master getName]) buffered by [$buffer getName]"
      continue
    }
    # The farther half of the loads, by distance from the driver
    lassign [$driver getAvgXY] ok dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    if { [llength $far] == 0 } { continue }
    set bname [wires_new_name wire_split]
    set net [wires_fresh_net $net ${bname}_load]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $bname]
    set branch [odb::dbNet_create $block ${bname}_net]
    if { $buffer eq "NULL" || $branch eq "NULL" } {
      utl::error FLW 961 "wires: $bname could not be made"
    }
    set sx 0
    set sy 0
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load $far {
      lassign $load distance iterm x y
      $iterm disconnect
      $iterm connect $branch
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $net setDoNotTouch $held
    $branch setDoNotTouch $held
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    puts "wires: $name (sg13g2_buf_16), [llength $far] of [llength $loads] loads moved to $bname"
  }
  puts "wires: [dict size $nets] nets over a limit, [llength $made] buffers"
  return $made
}

# ============================================================================
# Hold at SRAM inputs
# ============================================================================
# repair_timing left one SRAM data input 3.6 ps short of hold at fast
# (u_ingest.align_din_q[47] into the align SRAM, top_signoff_k), since
# hold_fix.tcl puts no cell before a macro pin. Where an SRAM input is
# within `margin` ns of a hold miss, the net's driver gets a delay cell
# after it instead, as delay_tile_inputs does for the tiles: the smallest
# of the list whose delay at fast covers the miss and the margin, within
# the setup slack through the driver less its delay at slow and 0.1 ns.
proc wires_delay_sram_inputs {margin} {
  set cells {
    sg13g2_buf_2         0.08 0.22
    sg13g2_dlygate4sd1_1 0.13 0.33
    sg13g2_dlygate4sd2_1 0.17 0.43
  }
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] eq "vtx_tile" } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK" } {
        lappend pins [closure_sta_pin $iterm]
      }
    }
  }
  set paths [find_timing_paths -path_delay min -to $pins -slack_max $margin \
               -group_path_count 1000 -endpoint_path_count 1]
  set misses {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    lappend misses [list [get_full_name $endpoint] [sta::sta_to_db_pin $endpoint] [get_property $path slack]]
  }
  set made {}
  set seen {}
  foreach miss $misses {
    lassign $miss name iterm slack
    set net [$iterm getNet]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      puts "wires: $name left: its net has no cell driver"
      continue
    }
    set setup [find_timing_paths -path_delay max -through [closure_sta_pin $driver]]
    set room [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e9}]
    set need [expr {$margin - $slack}]
    set chosen {}
    foreach {cell fast slow} $cells {
      if { $slow + 0.1 > $room } { break }
      set chosen $cell
      if { $fast >= $need } { break }
    }
    if { $chosen eq {} } {
      puts [format "wires: %s at %.3f ns left, setup slack %.3f ns" $name $slack $room]
      continue
    }
    set buffer [wires_buffer_driver $driver $chosen sram_hold]
    lappend made $buffer
    puts [format "wires: %s at %.3f ns: %s after %s (setup room %.3f ns)" \
            $name $slack $chosen [[$driver getInst] getName] $room]
  }
  puts "wires: [llength $misses] SRAM inputs within $margin ns of hold, [llength $made] delay cells"
  return $made
}

# ============================================================================
# Useful skew behind clock gates
# ============================================================================
# The tree builder balanced every branch to one target, so that the
# ingest's event counters, behind their own clock gates, are clocked 0.67
# ns before the region register that launches their worst paths
# (top_signoff_k). A gate whose registers end failing paths, and whose
# registers' own outgoing paths and hold leave room, gets a delay cell
# before its clock pin: the smallest of `cells` (name and delay at slow)
# that covers the miss and `margin`, or the largest that the room allows.
# The room is the setup slack at the registers' outputs and the hold slack
# at fast at their data pins and at the gate's enable, each less `margin`.
# Returns the delay cells.
proc wires_gate_behind {iterm} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } { return $inst }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } { return "" }
  }
  return ""
}

# The registers on the clock tree below a net, through its buffers
proc wires_registers_below {net} {
  set registers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      set output [wires_output $inst]
      if { [[$iterm getMTerm] getName] eq "A" && $output ne "" } {
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# The room for a later clock at registers: the least setup slack at their
# outputs and the least hold slack at their data pins
proc wires_register_room {registers} {
  set setup_room 1e9
  set hold_room 1e9
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } { continue }
      set name [[$iterm getMTerm] getName]
      if { [$iterm isOutputSignal] } {
        set room [get_property [closure_sta_pin $iterm] slack_max]
        if { $room ne "" && $room < $setup_room } { set setup_room $room }
      } elseif { $name eq "D" } {
        set room [get_property [closure_sta_pin $iterm] slack_min]
        if { $room ne "" && $room < $hold_room } { set hold_room $room }
      }
    }
  }
  return [list $setup_room $hold_room]
}

proc wires_useful_skew {margin cells} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
  set gates {}
  foreach path $paths {
    set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
    if { $endpoint eq "NULL" } { continue }
    set clock [[$endpoint getInst] findITerm CLK]
    if { $clock eq "NULL" } { continue }
    set gate [wires_gate_behind $clock]
    if { $gate eq "" } { continue }
    set slack [get_property $path slack]
    if { ![dict exists $gates $gate] || [dict get $gates $gate] > $slack } {
      dict set gates $gate $slack
    }
  }
  set made {}
  dict for {gate slack} $gates {
    set registers [wires_registers_below [[$gate findITerm GCLK] getNet]]
    lassign [wires_register_room $registers] setup_room hold_room
    set hold_room [expr {min($hold_room, [get_property [closure_sta_pin [$gate findITerm GATE]] slack_min])}]
    set need [expr {$margin - $slack}]
    set allowed [expr {min($setup_room, $hold_room * 2.0) - $margin}]
    set chosen [wires_pick_cell $cells $need $allowed]
    set line [format "wires: %s, %d registers, slack %.3f ns, room %.3f ns setup, %.3f ns hold" \
                [$gate getName] [llength $registers] $slack $setup_room $hold_room]
    if { $chosen eq "" } {
      puts "$line, left"
      continue
    }
    lappend made [wires_delay_pin [$gate findITerm CLK] $chosen clock_skew]
    puts "$line, $chosen before its clock pin"
  }
  return $made
}

# ============================================================================
# Port registers
# ============================================================================
# The port budgets count from the mean clock arrival at the registers on
# the stream and test ports, and sign-off holds each of them within 0.5 ns
# of that mean: on the layout of top_touchup_t one ingest counter register
# came 0.61 ns early (top_signoff_t). The registers are those whose data
# pins the input ports reach and those that launch into the output ports,
# the clock, scan enable and test mode aside. A register more than `limit`
# ns before their mean at slow gets a delay cell before its clock pin, the
# smallest of `cells` (name and delay at slow) that brings it within the
# limit, or the largest that its room allows: the setup slack at its
# outputs and the hold slack at its data pins, less `margin`. A register
# more than `limit` ns after the mean is reported. Returns the cells.
proc wires_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] in {clk scan_en test_mode} } { continue }
    lappend inputs $port
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } { continue }
    if { [wires_is_flop [$iterm getInst]] } { dict set registers [$iterm getInst] 1 }
  }
  return [dict keys $registers]
}

# Flip-flops only: clock gates and lockup latches are no sinks of the tree
proc wires_is_flop {inst} {
  return [string match "sg13g2_*df*" [[$inst getMaster] getName]]
}

proc wires_port_skew {limit margin cells} {
  set times {}
  foreach register [wires_port_registers] {
    set arrival [get_property [closure_sta_pin [$register findITerm CLK]] arrival_max_rise]
    if { $arrival eq "" || ![string is double $arrival] } { continue }
    dict set times $register $arrival
  }
  if { [dict size $times] == 0 } {
    utl::error FLW 958 "wires: no port register with a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  puts [format "wires: %d port registers, mean clock arrival %.3f ns at slow" [dict size $times] $mean]
  set made {}
  dict for {register arrival} $times {
    set offset [expr {$arrival - $mean}]
    if { abs($offset) <= $limit } { continue }
    set line [format "wires: port register %s at %+.3f ns from the mean" [$register getName] $offset]
    if { $offset > 0 } {
      puts "$line, left"
      continue
    }
    lassign [wires_register_room [list $register]] setup_room hold_room
    set need [expr {-$offset - $limit + 0.05}]
    set chosen [wires_pick_cell $cells $need [expr {min($setup_room, $hold_room) - $margin}]]
    if { $chosen eq "" } {
      puts [format "%s, left: room %.3f ns setup, %.3f ns hold" $line $setup_room $hold_room]
      continue
    }
    lappend made [wires_delay_pin [$register findITerm CLK] $chosen port_skew]
    puts "$line, $chosen before its clock pin"
  }
  return $made
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# The Top-Level Floorplan, section 4, clocks each SRAM within 150 ps of the
# registers that capture its outputs. The tree stage balances both to one
# target, but on the routed layout of top_touchup_t three pins lay 155 to
# 240 ps off at slow (top_clock_t). For each clock pin whose outputs reach
# registers, the registers' mean arrival at slow is compared with the
# pin's. A pin more than `limit` ns before them gets a delay cell before
# it, the smallest of `cells` that brings it within the limit or the
# largest that its room allows: the setup slack of the paths from its
# outputs and the hold slack at its inputs, less `margin`. Where a pin
# comes more than `limit` ns after them, each of its capture registers
# more than `limit` ns before it gets a delay cell before its clock pin,
# likewise within the register's room. Returns the count of cells.
proc wires_sram_ports {inst} {
  set ports {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq "NULL" } { continue }
    if { [regexp {^([AB])_CLK$} $name -> side] } {
      dict set ports $side clock $iterm
    } elseif { [regexp {^([AB])_DOUT} $name -> side] } {
      dict set ports $side outputs [concat [wires_port_pins $ports $side outputs] [list $iterm]]
    } elseif { [regexp {^([AB])_} $name -> side] && [$iterm isInputSignal]
               && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set ports $side inputs [concat [wires_port_pins $ports $side inputs] [list $iterm]]
    }
  }
  return $ports
}

# The pins of one kind that wires_sram_ports has gathered for a side so far
proc wires_port_pins {ports side kind} {
  if { [dict exists $ports $side $kind] } {
    return [dict get $ports $side $kind]
  }
  return {}
}

proc wires_sram_clocks {limit margin cells} {
  set block [ord::get_db_block]
  set edits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] eq "vtx_tile" } { continue }
    dict for {side port} [wires_sram_ports $inst] {
      if { ![dict exists $port clock] || ![dict exists $port outputs] } { continue }
      set clock [dict get $port clock]
      set outputs [lmap iterm [dict get $port outputs] { closure_sta_pin $iterm }]
      # The paths' endpoints are read before any arrival: a query of an
      # arrival after an edit can update the timer and leave the paths
      # dangling (the timer stopped in Properties::getProperty so).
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
      set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
      set pin_time [get_property [closure_sta_pin $clock] arrival_max_rise]
      set offset [expr {$mean - $pin_time}]
      if { abs($offset) <= $limit } { continue }
      set line [format "wires: %s/%s_CLK at %.3f ns, its %d registers %+.3f ns from it" \
                  [$inst getName] $side $pin_time [dict size $times] $offset]
      set out_slack 1e9
      foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if { $slack ne "" && $slack < $out_slack } { set out_slack $slack }
      }
      if { $offset > 0 } {
        set in_slack 1e9
        if { [dict exists $port inputs] } {
          foreach iterm [dict get $port inputs] {
            set slack [get_property [closure_sta_pin $iterm] slack_min]
            if { $slack ne "" && $slack < $in_slack } { set in_slack $slack }
          }
        }
        set chosen [wires_pick_cell $cells [expr {$offset - $limit + 0.03}] \
                      [expr {min($out_slack, $in_slack) - $margin}]]
        if { $chosen eq "" } {
          puts [format "%s, left: room %.3f ns setup, %.3f ns hold" $line $out_slack $in_slack]
          continue
        }
        wires_delay_pin $clock $chosen sram_clock
        incr edits
        puts "$line, $chosen before it"
        continue
      }
      # Late pin: the capture registers more than `limit` before it get
      # delay before their own clock pins, within their room
      set delayed 0
      dict for {register arrival} $times {
        set early [expr {$pin_time - $arrival}]
        if { $early <= $limit } { continue }
        lassign [wires_register_room [list $register]] setup_room hold_room
        set chosen [wires_pick_cell $cells [expr {$early - $limit + 0.03}] \
                      [expr {min($setup_room, $hold_room) - $margin}]]
        if { $chosen eq "" } {
          puts [format "%s: %s left, room %.3f ns setup, %.3f ns hold" $line [$register getName] $setup_room $hold_room]
          continue
        }
        wires_delay_pin [$register findITerm CLK] $chosen sram_capture
        incr delayed
        incr edits
      }
      puts "$line, $delayed of its registers delayed"
    }
  }
  return $edits
}

# ============================================================================
# Hold at single pins
# ============================================================================
# repair_timing left the road builder's ev_p_pos[125] scan input 0.031 ns
# short of hold at fast and stopped with RSZ-0064 (wire round on the
# layout of top_touchup_t), and flat timing of that layout (top_flat_t)
# read 0.034 ns less hold from u_tile_0's result_out_slope[20] into
# g_chain[0]'s tile_slope_q[20] than the top's own timing, which reads the
# tiles' views at its margins. The endpoint of each path given that is
# under `margin` ns of hold gets a delay cell before it: the smallest of
# `cells` (name, delay at fast, delay at slow) that covers the shortfall,
# within its setup slack less 0.1 ns. Macro and tile pins are left to
# their own steps. Returns the cells.
proc wires_hold_pins {paths margin cells prefix {skip_flop_data 0}} {
  set misses {}
  foreach path $paths {
    if { [catch { sta::sta_to_db_pin [get_property $path endpoint] } iterm] || $iterm eq "NULL" } { continue }
    if { $skip_flop_data && [wires_is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D" } { continue }
    lappend misses [list $iterm [get_property $path slack]]
  }
  set made {}
  foreach miss $misses {
    lassign $miss iterm slack
    if { [[[$iterm getInst] getMaster] isBlock] } { continue }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set room [get_property [closure_sta_pin $iterm] slack_max]
    if { $room eq "" } { set room 1e9 }
    set need [expr {$margin - $slack}]
    set chosen ""
    foreach {cell fast slow} $cells {
      if { $slow + 0.1 > $room } { break }
      set chosen $cell
      if { $fast >= $need } { break }
    }
    if { $chosen eq "" } {
      puts [format "wires: %s at %.3f ns of hold left, setup slack %.3f ns" $name $slack $room]
      continue
    }
    lappend made [wires_delay_pin $iterm $chosen $prefix]
    puts [format "wires: %s at %.3f ns of hold: %s before it" $name $slack $chosen]
  }
  puts "wires: [llength $misses] data pins under $margin ns of hold, [llength $made] delay cells"
  return $made
}

# Data pins that the tiles' outputs reach
proc wires_tile_output_hold {margin cells} {
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "vtx_tile" } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs [closure_sta_pin $iterm]
      }
    }
  }
  set paths [find_timing_paths -path_delay min -to [get_fanout -from $outputs -endpoints_only -flat] \
               -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
  return [wires_hold_pins $paths $margin $cells tile_out_hold]
}

# Every data pin still under the margin. Under shift, whose setup slack
# says nothing of a flip-flop's functional data pin, those pins are left.
proc wires_hold_left {margin cells {skip_flop_data 0}} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
  return [wires_hold_pins $paths $margin $cells hold_left $skip_flop_data]
}
