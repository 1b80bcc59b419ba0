# ============================================================================
# clock_tiles.tcl   Tile clock feeds and the trim of the tree's delay cells
# ============================================================================
# The tree step puts the four tiles at leaves of its macro tree and then
# balances every register against them: the tiles' own insertion delay
# (1.77 ns at slow) makes the tiles' registers the latest sinks, so the
# tree step puts chains of latency buffers (delaybuf) above nearly every
# register branch. The registers' clock then arrives about 4.6 ns after
# the port, and the 5% derate on cells and wires costs every path whose
# launch and capture branches part near the root (run
# clock_latency_study).
#
# tile_feed gives each tile's clock pin a chain of its own, from a buffer
# beside the tree's root buffer on the same input net, with one
# sg13g2_buf_8 every feed_spacing microns along an L path. The tile's old
# branch, left without loads, is removed. trim_delay_cells then takes out
# each delaybuf below which every sink, a tile at its pin plus its
# insertion delay, stays no earlier than the latest tile register less a
# tolerance. On placement estimates the two took the mean register
# arrival from 4.56 to 3.41 ns with 400 um between the tree's buffers
# (runs/top_clock_latency.rst).

namespace eval clock_tiles {
  variable fanout_limit 8
}

# Removes a clock net's driver chain upward while it has no loads left
proc clock_tiles::prune {net} {
  set block [ord::get_db_block]
  set removed 0
  while { $net ne "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { incr loads }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } { break }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    if { ![regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]] } { break }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Clock gate that drives a tile's clock pin, through tree buffers or
# directly, else NULL
proc clock_tiles::gate_above {pin} {
  set net [$pin getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "sg13g2_*lgcp*" $master] } { return $inst }
    if { ![regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]] } { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Puts a tile's clock gate beside the tile's pin edge, level with the pin,
# behind a buf_16 that drives the pin, and returns the gate's clock input
# as the end of the feed. The gate alone put 0.86 ns of slew and 0.78 ns of
# delay on the pin's 69 fF (top_cts_s). The tree step's buffers between
# gate and tile are removed.
proc clock_tiles::next_to_tile {gate tile pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$tile getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set old [$pin getNet]
  $pin disconnect
  set removed [prune $old]

  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set buffer [odb::dbInst_create $block $master clkbuf_tile_gate_$name]
  set feed [odb::dbNet_create $block clkbuf_tile_gate_${name}_net]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $feed
  $pin connect $feed

  lassign [$pin getAvgXY] ok px py
  set box [$tile getBBox]
  set near [expr {int(6.0 * $dbu)}]
  set gap  [expr {int(4.0 * $dbu)}]
  set buffer_width [$master getWidth]
  set gate_width [[$gate getMaster] getWidth]
  if { $px - [$box xMin] > [$box xMax] - $px } {
    set bx [expr {[$box xMax] + $near}]
    set gx [expr {$bx + $buffer_width + $gap}]
  } else {
    set bx [expr {[$box xMin] - $near - $buffer_width}]
    set gx [expr {$bx - $gap - $gate_width}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED
  puts [format "clock_tiles: %s gated by %s through %s, %d buffers between them removed" \
    $name [$gate getName] [$buffer getName] $removed]
  return [$gate findITerm CLK]
}

# Feeds each instance of the given master from beside the root buffer
proc clock_tiles::feed {root_name tile_master feed_spacing} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set root   [$block findInst $root_name]
  if { $root eq "NULL" } {
    utl::error FLW 984 "clock_tiles: no root buffer $root_name"
  }
  set box [$root getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]

  set feed [odb::dbInst_create $block $master clkbuf_tile_feed_root]
  [$feed findITerm A] connect [[$root findITerm A] getNet]
  set source_net [odb::dbNet_create $block clkbuf_tile_feed_root_net]
  $source_net setSigType CLOCK
  [$feed findITerm X] connect $source_net
  $feed setLocation $x0 $y0
  $feed setPlacementStatus PLACED

  set tiles 0
  set pruned 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $tile_master } { continue }
    set tile [$inst getName]
    set pin [$inst findITerm clk]
    set gate [gate_above $pin]
    if { $gate ne "NULL" } {
      set pin [next_to_tile $gate $inst $pin]
    }
    lassign [$pin getAvgXY] ok x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / ($feed_spacing * $dbu))) - 1)}]
    set net $source_net
    for {set i 1} {$i <= $count} {incr i} {
      # Along the L path: the horizontal leg first, then the vertical
      set along [expr {double($length) * $i / ($count + 1)}]
      set dx [expr {abs($x1 - $x0)}]
      if { $along <= $dx } {
        set bx [expr {int($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}]
        set by $y0
      } else {
        set bx $x1
        set by [expr {int($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $dx))}]
      }
      set name clkbuf_tile_feed_${tile}_$i
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    incr pruned [prune $old]
    incr tiles
    puts [format "clock_tiles: %s fed over %.0f um by %d buffers" $tile [expr {double($length) / $dbu}] $count]
  }
  puts "clock_tiles: $tiles tiles fed, $pruned buffers of their old branches removed"
}

proc clock_tiles::arrival {pin} {
  set a [get_property $pin arrival_max_rise]
  if { $a eq "" || ![string is double $a] || $a < -1e9 } { return "" }
  return $a
}

proc clock_tiles::loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# Output pin of a tree cell or clock gate that passes the clock on, else empty
proc clock_tiles::tree_output {pin} {
  set cell [get_cells -of_objects $pin]
  set ref  [get_property $cell ref_name]
  set name [get_full_name $cell]
  if { [string match "sg13g2_*lgcp*" $ref] } {
    if { [get_property $pin lib_pin_name] ne "CLK" } { return "" }
  } elseif { ![string match clkbuf* $name] && ![string match delaybuf* $name] } {
    return ""
  }
  return [get_pins -of_objects $cell -filter "direction==output"]
}

# Earliest sink time below a net: register and SRAM clock pins at their
# arrival, tile pins plus the tile's insertion delay; dummy loads are no
# sinks
proc clock_tiles::earliest_below {net tile_master insertion} {
  variable earliest
  set key [get_full_name $net]
  if { [info exists earliest($key)] } { return $earliest($key) }
  set best 1e9
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if { [string match clkload* [get_full_name $cell]] } { continue }
    set out [tree_output $pin]
    if { $out ne "" } {
      set t [earliest_below [get_nets -of_objects $out] $tile_master $insertion]
    } else {
      set t [arrival $pin]
      if { $t eq "" } { continue }
      if { [get_property $cell ref_name] eq $tile_master } { set t [expr {$t + $insertion}] }
    }
    set best [expr {min($best, $t)}]
  }
  set earliest($key) $best
  return $best
}

# Top-down walk: a delay cell is listed when every sink below it stays at
# or above the target without it
proc clock_tiles::walk {net shift target tile_master insertion} {
  variable removals
  foreach pin [loads_of $net] {
    set out [tree_output $pin]
    if { $out eq "" } { continue }
    set below [get_nets -of_objects $out]
    set cell [get_cells -of_objects $pin]
    if { [string match delaybuf* [get_full_name $cell]] } {
      set delay [expr {[arrival $out] - [arrival $pin]}]
      if { [earliest_below $below $tile_master $insertion] - $shift - $delay >= $target } {
        lappend removals [sta::sta_to_db_inst $cell]
        walk $below [expr {$shift + $delay}] $target $tile_master $insertion
        continue
      }
    }
    walk $below $shift $target $tile_master $insertion
  }
}

# Needs the clock propagated and parasitics estimated
proc clock_tiles::trim {port tile_master insertion tolerance} {
  variable earliest
  variable removals
  variable fanout_limit
  array unset earliest
  set removals {}
  set target -1e9
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$tile_master"] -filter "lib_pin_name==clk"] {
    set target [expr {max($target, [arrival $pin] + $insertion)}]
  }
  set target [expr {$target - $tolerance}]
  walk [get_nets $port] 0.0 $target $tile_master $insertion

  # A delay cell's loads move to its input net, within the fanout limit
  set removed 0
  set kept 0
  foreach inst $removals {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set moved {}
    foreach iterm [$out_net getITerms] {
      if { ![$iterm isOutputSignal] } { lappend moved $iterm }
    }
    if { [llength [$in_net getITerms]] - 2 + [llength $moved] > $fanout_limit } {
      incr kept
      continue
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts [format "clock_tiles: trim to %.3f ns: %d delay cells removed, %d kept for fanout" $target $removed $kept]
  return $removed
}
