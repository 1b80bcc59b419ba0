# ============================================================================
# eco_lib.tcl   Procedures of the sizing round on the routed top
# ============================================================================
# Used by resize.tcl. The ECO stage (eco.tcl) holds the same snapshot,
# parasitics and routing steps inline; they came here unchanged in their
# logic, so that the ECO stage's own result stays as it was built.

# ============================================================================
# Snapshots
# ============================================================================
proc eco_instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_state {block} {
  set state {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# ============================================================================
# Modes, parasitics and reports
# ============================================================================
proc eco_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  puts "resize: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Extraction in a session of its own (see eco.tcl), with capacitance read
# at 1.12 times the extraction, the scale of the sign-off tool's SPEF.
proc eco_extract {odb spef log} {
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    EXTRACT_RULES=$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules \
    openroad -no_splash -exit -threads 4 $::env(BLOCK_DIR)/extract.tcl \
    > $log 2>@1
  exec sed -i {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $spef
  if { [exec grep -c {^\*C_UNIT 1.12 PF$} $spef] != 1 } {
    utl::error FLW 985 "resize: capacitance scale not set in $spef"
  }
}

# Routed nets on the extraction, new nets on placement estimates with the
# same scale on capacitance
proc eco_parasitics {spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.12 * 1.73072E-04}]
  set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {1.12 * 1.44812E-04}]
  eco_mode func
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Nets on tile pins keep their diodes beside the pins (antenna.tcl): no
# buffer goes on them during setup repair
proc eco_hold_tile_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "vtx_tile" } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        $net setDoNotTouch 1
        lappend nets $net
      }
    }
  }
  return $nets
}

# ============================================================================
# Driver sizing
# ============================================================================
# The cell of the same family and a larger drive, `steps` sizes up, or the
# largest there is; empty when there is none. Families are the kit's
# names without the drive suffix (sg13g2_buf_1 -> sg13g2_buf).
proc eco_larger_cell {master steps} {
  if { ![regexp {^(.+)_(\d+)$} $master -> family size] } { return "" }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if { ![regexp {^(.+)_(\d+)$} $name -> other other_size] || $other ne $family } { continue }
    if { $other_size <= $size } { continue }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set barred 1 }
    }
    if { !$barred } { lappend sizes $other_size }
  }
  set sizes [lsort -integer -unique $sizes]
  if { [llength $sizes] == 0 } { return "" }
  set index [expr {min($steps, [llength $sizes]) - 1}]
  return ${family}_[lindex $sizes $index]
}

# Clock nets are left to the tree stage
proc eco_is_clock {db_net driver_inst} {
  if { [$db_net getSigType] eq "CLOCK" } { return 1 }
  return [regexp {^(clkbuf|clkload|clock_|delaybuf_|cts)} [$driver_inst getName]]
}

# The driver of each net over its slew or load limit at either corner
# steps up by one size for each doubling of the excess, plus one
proc eco_size_up_drivers {rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set report [file join $::env(REPORTS_DIR) resize_electrical_$round.rpt]
    report_check_types -max_slew -max_capacitance -violators -format end > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set excess {}
    foreach line $lines {
      if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name limit actual] } {
        continue
      }
      if { $limit <= 0 } { continue }
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 0 } { continue }
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] != 1 } { continue }
      set key [get_full_name $net]
      set ratio [expr {double($actual) / $limit}]
      if { ![dict exists $excess $key] || [dict get $excess $key] < $ratio } {
        dict set excess $key $ratio
      }
    }
    set sized 0
    dict for {name ratio} $excess {
      set net [get_nets $name]
      set db_net [sta::sta_to_db_net $net]
      set driver [$db_net getFirstOutput]
      if { $driver eq "NULL" } { continue }
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] || [eco_is_clock $db_net $inst] } { continue }
      set master [[$inst getMaster] getName]
      set steps [expr {1 + int(ceil(log($ratio * 1.25) / log(2)))}]
      set larger [eco_larger_cell $master $steps]
      if { $larger eq "" } {
        puts "resize: [$inst getName] ($master) has no larger size for $name"
        continue
      }
      replace_cell [$inst getName] $larger
      incr sized
    }
    puts "resize: electrical round $round, [dict size $excess] nets, $sized drivers sized up"
    incr total $sized
    if { $sized == 0 } { break }
  }
  return $total
}

# ============================================================================
# Legalization of new and changed cells
# ============================================================================
# Every cell that kept its master and place is locked, so that no cell
# moves under existing wires.
proc eco_legalize {block instances_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    set name [$inst getName]
    if { [dict exists $instances_before $name]
         && [dict get $instances_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "resize: [llength $locked] cells locked during legalization"
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# ============================================================================
# Routing of what changed
# ============================================================================
# Nets whose pins changed, or whose cells were added, moved or resized,
# and the nets on ports and on macro and tile pins (DRT-1010, see eco.tcl)
proc eco_changed_nets {block instances_before nets_before} {
  set instances_after [eco_instance_state $block]
  set nets_after      [eco_net_state $block]
  set reroute {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $instances_before $name]
                       || [dict get $instances_before $name] ne [dict get $instances_after $name]}]
    if { !$changed && ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } { dict set reroute [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name] } {
      dict set reroute $name $net
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" } { dict set reroute [$net getName] $net }
  }
  return $reroute
}

# Their wires go, the design is routed globally again with the routing
# stage's adjustments, and the detailed router routes them, with up to
# three rounds of diodes.
proc eco_route {block reroute label} {
  set removed 0
  dict for {name net} $reroute {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "resize: wires of $removed nets removed"

  source [file dirname $::env(BLOCK_DIR)]/common/fastroute.tcl
  foreach {layer adjustment} {Metal2 0.65  Metal3 0.30  Metal4 0.15  Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt

  set unguided {}
  dict for {name net} $reroute {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [llength [$net getGuides]] == 0 } { lappend unguided $name }
  }
  if { [llength $unguided] > 0 } {
    utl::error FLW 986 "resize: [llength $unguided] nets without guides, first [lrange $unguided 0 4]"
  }

  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_${label}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$label.log -drc_report_iter_step 5 -verbose 1]
  {*}$route
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    {*}$route
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log
}

# ============================================================================
# Clock delay chains
# ============================================================================
# The tree builder delays the top's registers to the tiles' insertion delay
# with sg13g2_buf_8 cells (delaybuf_*_clk), most of them in runs on short
# nets with a single load. Its 344 such cells took 5.24 of the 11.37 mW
# that the top drew idle on the layout of top_eco_e (power script's idle
# run, cells summed by name): 15 uW a cell, against 0.9 uW for a buf_2.
# Each run of such cells becomes buf_2 cells, and a run that then ends more
# than 30 ps later than before gets buf_8 cells back from its end. Returns
# the cells made buf_2 and those given back.
proc eco_short_single_load {inst} {
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } { return "" }
  lassign [[lindex $loads 0] getAvgXY] ok x1 y1
  lassign [[$inst findITerm X] getAvgXY] ok2 x0 y0
  if { !$ok || !$ok2 } { return "" }
  if { [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > 40 } { return "" }
  return [[lindex $loads 0] getInst]
}

proc eco_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc eco_slim_delay_chains {block} {
  set next {}
  set members {}
  foreach inst [$block getInsts] {
    if { ![regexp {^delaybuf_\d+_clk$} [$inst getName]] } { continue }
    if { [[$inst getMaster] getName] ne "sg13g2_buf_8" } { continue }
    set load [eco_short_single_load $inst]
    if { $load eq "" } { continue }
    dict set members [$inst getName] $inst
    dict set next [$inst getName] [$load getName]
  }
  # Runs start at a member whose input is not driven by a member
  set has_previous {}
  dict for {name load} $next {
    if { [dict exists $members $load] } { dict set has_previous $load 1 }
  }
  set resized 0
  set removed 0
  set worst 0.0
  dict for {name inst} $members {
    if { [dict exists $has_previous $name] } { continue }
    set run [list $name]
    while { [dict exists $members [dict get $next [lindex $run end]]] } {
      lappend run [dict get $next [lindex $run end]]
    }
    set first [dict get $members [lindex $run 0]]
    set input [[$first findITerm A] getNet]
    set driver [$input getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set from [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set to [lindex $run end]/X
    set before [expr {[eco_arrival $to] - [eco_arrival $from]}]
    foreach cell $run {
      replace_cell $cell sg13g2_buf_2
      incr resized
    }
    set slower [expr {[eco_arrival $to] - [eco_arrival $from]}]
    set after $slower
    # A run that ends more than 30 ps late gets buf_8 cells back, from its
    # end, until it is within 30 ps. Taking cells out of a run and tuning
    # it with buf_1 and buf_4 cells, tried first (run resize_a), did not
    # converge: the delay that a change gave did not follow the cell's
    # own delay.
    set sizes {}
    foreach cell [lreverse $run] {
      if { $after - $before <= 0.03 } { break }
      replace_cell $cell sg13g2_buf_8
      set after [expr {[eco_arrival $to] - [eco_arrival $from]}]
      lappend sizes 8
    }
    incr removed [llength $sizes]
    puts [format "resize: delay run to %s: %.3f ns, %.3f as buf_2, %.3f with %d back to buf_8" \
      [lindex $run end] $before $slower $after [llength $sizes]]
    if { abs($after - $before) > abs($worst) } { set worst [expr {$after - $before}] }
  }
  puts [format "resize: %d delay cells made buf_2, %d back to buf_8, worst change at a run's end %.3f ns" \
    $resized $removed $worst]
  if { abs($worst) > 0.05 } {
    utl::error FLW 987 "resize: a delay run ends [format %.3f $worst] ns from its time"
  }
  return [list $resized $removed]
}

# ============================================================================
# Clock sink slew
# ============================================================================
# A clock buffer whose register pins are over `limit` of slew at slow goes
# to sg13g2_buf_16 where that lowers the worst of them, and back where it
# does not. The sign-off limit is 150 ps at typ.
proc eco_size_clock_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $limit } { continue }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } { continue }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } { continue }
    dict set drivers [get_full_name $driver] $net
  }
  set sized 0
  dict for {name net} $drivers {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if { ![regexp {^sg13g2_buf_(4|8)$} $master] } { continue }
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    set worst_before 0.0
    foreach sink $sinks { set worst_before [expr {max($worst_before, [get_property $sink slew_max])}] }
    replace_cell [get_full_name $cell] sg13g2_buf_16
    set worst_after 0.0
    foreach sink $sinks { set worst_after [expr {max($worst_after, [get_property $sink slew_max])}] }
    if { $worst_after >= $worst_before } {
      replace_cell [get_full_name $cell] $master
      continue
    }
    puts [format "resize: %s %s to buf_16, sink slew %.3f to %.3f ns" $name $master $worst_before $worst_after]
    incr sized
  }
  puts "resize: [dict size $drivers] clock drivers of sinks over $limit ns, $sized sized up"
  return $sized
}

# ============================================================================
# Chains of repair buffers
# ============================================================================
# The setup repairs of the routing and ECO stages string runs of rebuffer
# cells, each driving only the next (buffer_chains.tcl): on the ECO
# stage's layout the worst path after sizing ran through 33 of them, 3.6
# ns of buffers before an xor2_1. A run of at least min_length goes, and
# its driver, its side loads and its end loads come onto one new net,
# which is timed on placement estimates until it is routed again (the
# extraction knows neither part). Runs on ports, clock nets or nets that
# are not to be touched stay. Returns the buffers removed.
set ::eco_chain_serial 0
proc eco_remove_chains {min_length} {
  set block [ord::get_db_block]
  set names [buffer_chains::find $min_length]
  set member {}
  foreach name $names { dict set member $name 1 }
  set removed 0
  set chains 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    # Heads only: the input net is not driven by another member
    set in_net [[$inst findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if { $driver ne "NULL" && [dict exists $member [[$driver getInst] getName]] } { continue }
    set chain [list $inst]
    set next [buffer_chains::next_in_chain $inst]
    while { $next ne "" && [dict exists $member [$next getName]] } {
      lappend chain $next
      set next [buffer_chains::next_in_chain $next]
    }
    if { [llength $chain] < $min_length } { continue }
    set out_net [[[lindex $chain end] findITerm X] getNet]
    set skip 0
    foreach net [list $in_net $out_net] {
      if { [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]
           || [$net getSigType] in {CLOCK POWER GROUND} } { set skip 1 }
    }
    if { $skip } { continue }
    incr ::eco_chain_serial
    while { [$block findNet eco_chain_net_$::eco_chain_serial] ne "NULL" } { incr ::eco_chain_serial }
    set merged [odb::dbNet_create $block eco_chain_net_$::eco_chain_serial]
    if { $merged eq "NULL" } {
      utl::error FLW 989 "resize: eco_chain_net_$::eco_chain_serial could not be made"
    }
    set moved {}
    foreach net [list $in_net $out_net] {
      foreach iterm [$net getITerms] {
        if { [lsearch -exact $chain [$iterm getInst]] < 0 } { lappend moved $iterm }
      }
    }
    set inner {}
    foreach buffer $chain {
      set net [[$buffer findITerm X] getNet]
      if { $net ne $out_net } { lappend inner $net }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $merged
    }
    foreach buffer $chain {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net [concat [list $in_net $out_net] $inner] {
      odb::dbNet_destroy $net
    }
    incr chains
  }
  puts "resize: $chains chains of $min_length or more repair buffers taken out, $removed buffers"
  return $removed
}
