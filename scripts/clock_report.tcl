# ============================================================================
# clock_report.tcl   Utilization and clock balance of both levels
# ============================================================================

set verdict CLOCK
set label   clock

proc fail {text} {
  puts "clock: $text"
  puts "CLOCK FAIL"
  exit 1
}

# ============================================================================
# Utilization
# ============================================================================
# Run in OpenROAD with CLOCK_LEVELS holding {block database halo} triples.
# The free area is the core less every macro and tile grown by its halo and
# clipped to the core, with overlapping keep-outs counted once. Fill and
# tap cells are not counted, as in the floorplan check.
set start_targets {vtx_top 52.0 vtx_tile 58.0}

proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$lx <= $x0 && $x1 <= $ux && $ly <= $y0 && $y1 <= $uy} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

if {[info exists ::env(CLOCK_LEVELS)]} {
  if {[info commands odb::read_db] eq ""} { fail "the utilization is read in OpenROAD" }
  if {[llength $::env(CLOCK_LEVELS)] == 0 || [llength $::env(CLOCK_LEVELS)] % 3} {
    fail "CLOCK_LEVELS must hold block, database and halo for each level"
  }
  puts "clock: utilization, standard cells over the core less macros, tiles and their halos"
  puts [format "clock: %-9s %-12s %12s %12s %12s %6s %8s  %s" \
    level utilization cells_um2 free_um2 core_um2 blocks halo_um database]
  foreach {name odb halo} $::env(CLOCK_LEVELS) {
    if {![file isfile $odb]} { fail "no database $odb" }
    if {![string is double -strict $halo]} { fail "halo of $name is not a number: $halo" }
    set db    [odb::read_db [odb::dbDatabase_create] $odb]
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $name} { fail "$odb holds [$block getName], not $name" }
    set dbu  [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}] \
      core_lx core_ly core_ux core_uy

    set keepouts  {}
    set cell_area 0.0
    set unplaced  0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
          [expr {max($core_lx, [$box xMin] / $dbu - $halo)}] [expr {max($core_ly, [$box yMin] / $dbu - $halo)}] \
          [expr {min($core_ux, [$box xMax] / $dbu + $halo)}] [expr {min($core_uy, [$box yMax] / $dbu + $halo)}]]
      } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {![$inst isPlaced]} { incr unplaced }
      }
    }
    if {$cell_area <= 0} { fail "$name holds no standard cell in $odb" }

    set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set free_area [expr {$core_area - [union_area $keepouts]}]
    if {$free_area <= 0} { fail "$name has no free core area" }
    set target [expr {[dict exists $start_targets $name] ? "[dict get $start_targets $name]%" : "none"}]
    puts [format "clock: %-9s %11.1f%% %12.0f %12.0f %12.0f %6d %8.2f  %s" \
      $name [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area $core_area \
      [llength $keepouts] $halo [file tail $odb]]
    puts "clock: $name start target $target, judged by the floorplan check at placement, not here"
    if {$unplaced} { puts "clock: $name has $unplaced unplaced cells" }
    odb::dbDatabase_destroy $db
  }
  puts "clock: utilization reported"
  exit 0
}

# ============================================================================
# Flat session
# ============================================================================
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Tile and SRAM balance, both against the top's registers
set limit      0.150
set sram_count [setting CLOCK_SRAMS 12]
set failures   {}

proc statistics {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}

# Rounded figures, so that a tiny negative value does not print as -0
proc ns {value} {
  return [expr {round(1000 * $value) / 1000.0}]
}

proc ps {value} {
  return [expr {round(1000 * $value)}]
}

proc verdict {value} {
  return [expr {abs($value) <= $::limit ? "met" : "VIOLATED"}]
}

puts ""
say "figures, mode $mode at $corner, latency of the rising edge midway between early and late"

# ============================================================================
# Register clock pins by level
# ============================================================================
# Clock gates are no sinks of the tree and are left out, and the SRAMs are
# taken apart below.
set latencies [dict create]
set groups    [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[is_memory $instance]} continue
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $output is_clock]} { set gate 1 }
  }
  if {$gate} continue

  set name [get_full_name $pin]
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  set group [lindex [split $name /] 0]
  if {$group ni $tiles} { set group $top_name }
  dict set latencies $name $time
  dict lappend groups $group $time
}
foreach name [lrange $unclocked 0 9] { say "no clock reaches $name" }
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins see no clock" }

# Tile clock pins, taken at the tile tree roots
set pin_times [dict create]
foreach tile $tiles {
  set times {}
  foreach pin [tile_roots $tile] {
    set time [latency $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { fail "no clock reaches the tree roots of $tile" }
  dict set pin_times $tile [mean $times]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================
# The top's insertion counts from its clock port and a tile's from its own
# clock pin. Neither has a limit of its own.
puts ""
say "insertion counted from the top's clock port and from each tile's clock pin, in ns"
say [format "%-10s %9s %9s %9s %9s %9s %9s  %s" level registers clock_pin min mean max skew_ps limit]
foreach group [concat [list $top_name] $tiles] {
  if {![dict exists $groups $group]} { fail "$group holds no register" }
  set origin [expr {$group eq $top_name ? 0.0 : [dict get $pin_times $group]}]
  lassign [statistics [lmap time [dict get $groups $group] {expr {$time - $origin}}]] count low average high skew
  say [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %9d  none" \
    $group $count [ns $origin] [ns $low] [ns $average] [ns $high] [ps $skew]]
}

# ============================================================================
# Tile registers against top registers
# ============================================================================
# The figure is the difference of the mean arrivals. The extremes are
# printed beside it.
lassign [statistics [dict get $groups $top_name]] count top_low top_mean top_high
puts ""
say "mean register arrivals of each tile and of the top in ns, their difference and extremes in ps"
say [format "%-10s %9s %9s %10s %9s %9s  %s" tile tile_mean top_mean difference earliest latest "limit 150 ps"]
foreach tile $tiles {
  lassign [statistics [dict get $groups $tile]] count low average high
  set difference [expr {$average - $top_mean}]
  set result [verdict $difference]
  if {$result ne "met"} { lappend failures "$tile against $top_name" }
  say [format "%-10s %9.3f %9.3f %+10d %+9d %+9d  %s" $tile [ns $average] [ns $top_mean] \
    [ps $difference] [ps [expr {$low - $top_high}]] [ps [expr {$high - $top_low}]] $result]
}

# ============================================================================
# SRAM clock pins against their capturing registers
# ============================================================================
# A clock pin is one with arcs to output pins. The capturing registers are
# those in the timing fan-out of those outputs.
puts ""
say "SRAM clock pin arrival in ns, capturing registers' arrival less the pin's in ps"
say [format "%-46s %9s %9s %9s %9s  %s" "SRAM clock pin" arrival registers mean worst "limit 150 ps"]
set srams 0
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical]} continue
  if {![is_memory $cell]} continue
  incr srams
  set measured 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set outputs {}
    foreach edge [get_timing_edges -from $pin] {
      set to [$edge to_pin]
      if {[get_property $to direction] eq "output"} { lappend outputs $to }
    }
    if {![llength $outputs]} continue

    set name [get_full_name $pin]
    set time [latency $pin]
    if {$time eq ""} {
      lappend failures $name
      say "no clock reaches $name"
      continue
    }
    set differences {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
        set clock_name [get_full_name $clock_pin]
        if {[dict exists $latencies $clock_name]} {
          lappend differences [expr {[dict get $latencies $clock_name] - $time}]
        }
      }
    }
    if {![llength $differences]} {
      say [format "%-46s %9.3f  outputs reach no register" $name [ns $time]]
      continue
    }
    lassign [statistics $differences] count low average high
    set worst  [expr {abs($low) > abs($high) ? $low : $high}]
    set result [verdict $worst]
    if {$result ne "met"} { lappend failures $name }
    incr measured
    say [format "%-46s %9.3f %9d %+9d %+9d  %s" $name [ns $time] $count [ps $average] [ps $worst] $result]
  }
  if {!$measured} {
    lappend failures [get_full_name $cell]
    say "[get_full_name $cell] has no clock pin with capturing registers"
  }
}
if {$srams != $sram_count} { fail "$top_name holds $srams SRAM macros, expected $sram_count" }

# ============================================================================
# Verdict
# ============================================================================
puts ""
if {[llength $failures]} {
  say "failing: [join [lrange $failures 0 5] {, }][expr {[llength $failures] > 6 ? " and [expr {[llength $failures] - 6}] more" : ""}]"
}
if {$debug} {
  puts "CLOCK DEBUG"
  exit 0
}
if {[llength $failures]} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
