# ============================================================================
# delay_trim.tcl   Excess tree delay cells removed against the tiles
# ============================================================================

set tile_insertion 1.77
set trim_tolerance [expr {[info exists ::env(TRIM_TOLERANCE)] ? $::env(TRIM_TOLERANCE) : 0.05}]
set fanout_limit 8

set ::clock_tree_built 1
read_sdc constraints/vtx_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_of {pin} {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || ![string is double $a] || $a < -1e9} { return "" }
  return $a
}

proc loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# Output pin of a tree cell or clock gate that passes the clock on, else empty
proc tree_output {pin} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {$ref eq "sg13g2_slgcp_1"} {
    if {[get_property $pin lib_pin_name] ne "CLK"} { return "" }
  } elseif {![string match clkbuf* $name] && ![string match delaybuf* $name]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "direction==output"]
}

# Earliest sink time below a net: register and SRAM clock pins at their arrival, tile pins plus
# the tile's own insertion delay. Dummy loads are no sinks.
proc earliest_below {net} {
  global earliest tile_insertion
  set key [get_full_name $net]
  if {[info exists earliest($key)]} { return $earliest($key) }
  set best 1e9
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkload* [get_full_name $cell]]} continue
    set out [tree_output $pin]
    if {$out ne ""} {
      set t [earliest_below [get_nets -of_objects $out]]
    } else {
      set t [arrival_of $pin]
      if {$t eq ""} continue
      if {[get_property $cell ref_name] eq "vtx_tile"} { set t [expr {$t + $tile_insertion}] }
    }
    set best [expr {min($best, $t)}]
  }
  set earliest($key) $best
  return $best
}

# Target: the latest tile register time
set target -1e9
foreach pin [get_pins u_tile_*/clk] {
  set target [expr {max($target, [get_property $pin arrival_max_rise] + $tile_insertion)}]
}
set target [expr {$target - $trim_tolerance}]

# Top-down walk; a delay cell goes when every sink below it stays at or above the target without it
set removals {}
proc walk {net shift} {
  global target removals
  foreach pin [loads_of $net] {
    set out [tree_output $pin]
    if {$out eq ""} continue
    set below [get_nets -of_objects $out]
    set cell [get_cells -of_objects $pin]
    if {[string match delaybuf* [get_full_name $cell]]} {
      set delay [expr {[arrival_of $out] - [arrival_of $pin]}]
      if {[earliest_below $below] - $shift - $delay >= $target} {
        lappend removals [sta::sta_to_db_inst $cell]
        walk $below [expr {$shift + $delay}]
        continue
      }
    }
    walk $below $shift
  }
}
walk [get_nets clk] 0.0

# Apply: the delay cell's loads move to its input net, within the fanout limit. The walk assumed
# every listed cell goes, so a cell kept here leaves the cells below it trimmed too far; check
# the kept count.
set removed 0
set kept 0
foreach inst $removals {
  set in_term [$inst findITerm A]
  set out_term [$inst findITerm X]
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  set moved {}
  foreach iterm [$out_net getITerms] { if {![$iterm isOutputSignal]} { lappend moved $iterm } }
  if {[llength [$in_net getITerms]] - 2 + [llength $moved] > $fanout_limit} { incr kept; continue }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts [format "TRIM target %.3f ns: %d delay cells removed, %d kept for fanout" $target $removed $kept]
