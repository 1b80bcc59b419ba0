# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================
# Runs after global placement. The flops are cut into SCAN_CHAINS strips
# from south to north, in a west and an east column at a level with tiles.
# Each chain runs west (east in the east column) through the upper half of
# its strip and back through the lower half, so that both of its ends lie
# near the scan pins.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ============================================================================
# Scan flops
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {![$inst isPlaced]} {
    utl::error FLW 920 "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 921 "scan_stitch: $count scan flops for $chains chains"
}

# Serpentine through columns of about eight flops each, with the columns
# counted from the east (direction -1) or from the west (direction 1). With
# fit set, a column holds about sqrt(3 n h / w) flops of its n x h x w strip
# instead, which cut the scan wire in the top's tall strips by a third.
proc serpentine {flops direction {fit 0}} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set size 8
  if {$fit} {
    set ys [lmap flop $flops { lindex $flop 2 }]
    set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set size [expr {max(8, round(sqrt(3.0 * [llength $flops] * $span / max(1.0, $east - $west))))}]
  }
  set columns [expr {max(1, [llength $flops] / $size)}]
  set width [expr {max(1.0, ($east - $west) / $columns)}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set from [expr {$direction > 0 ? $x - $west : $east - $x}]
    set column [expr {min($columns - 1, int($from / $width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $sorted { lindex $entry 2 }]
}

# ============================================================================
# Chain ends
# ============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near_port {inst bterm} {
  set block [$inst getBlock]
  set core  [$block getCoreArea]
  set pin   [$bterm getBBox]
  set x [expr {min([$core xMax] - [[$inst getMaster] getWidth], max([$core xMin], [$pin xMin]))}]
  set y [expr {min([$core yMax] - [[$inst getMaster] getHeight], max([$core yMin], [$pin yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer at each scan pin, as at every other switching port
proc scan_buffer {block name bterm} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  place_near_port $buffer $bterm
  return $buffer
}

# Removes the tie cell, and any buffer after it, that drove a scan output
proc drop_idle_driver {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return

  set name [[$driver getMaster] getName]
  if {![string match "sg13g2_tie*" $name] && ![string match "sg13g2_buf_*" $name]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_idle_driver $input
  }
}

# ============================================================================
# Tile chains
# ============================================================================
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend tiles $inst
  }
}

# Next scan flop or scan output that a net reaches through buffers, as
# {flop inst} or {port name}
proc next_scan_pin {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier [lsearch -all -inline -not $next NULL]
  }
  return {}
}

# The tile's chains are counted in the database that its abstract comes from
set tile_lengths {}
if {[llength $tiles]} {
  set tile_odb [expr {[info exists ::env(TILE_DIR)] ? "$::env(TILE_DIR)/4_cts.odb" : "(TILE_DIR unset)"}]
  if {![file readable $tile_odb]} {
    utl::error FLW 925 "scan_stitch: no tile database $tile_odb"
  }
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $tile_odb
  set tile_block [[$tile_db getChip] getBlock]
  set tile_size  [llength [$tile_block getInsts]]

  for {set chain 0} {[$tile_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$tile_block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      lassign [next_scan_pin $net] kind found
      if {$kind eq "port" && $found eq "scan_out\[$chain\]"} break
      if {$kind ne "flop" || [incr length] > $tile_size} {
        utl::error FLW 926 "scan_stitch: tile chain $chain ends after $length flops, not at its scan_out"
      }
      set net [[$found findITerm Q] getNet]
    }
    lappend tile_lengths $length
  }
  odb::dbDatabase_destroy $tile_db
  utl::info FLW 928 "scan_stitch: tile chains of [join $tile_lengths {, }] flops in $tile_odb"
}

# Free the tiles' scan pins from their ties and open outputs
set tile_chains {}
foreach tile $tiles {
  for {set chain 0} {$chain < [llength $tile_lengths]} {incr chain} {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set iterm [$tile findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 927 "scan_stitch: [$tile getName] has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        drop_idle_driver $net
      }
    }
    set box [[$tile findITerm "scan_in\[$chain\]"] getBBox]
    lappend tile_chains [list $tile $chain [lindex $tile_lengths $chain] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# ============================================================================
# Chain plan
# ============================================================================
# Tile chains go to the column on their side of the core, and within it to
# its chains from south to north. Strip sizes are then set so that top and
# tile flops together give chains of equal length.
set columns [expr {[llength $tiles] ? 2 : 1}]
set column_chains [expr {$chains / $columns}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

if {$chains % $columns} {
  utl::error FLW 930 "scan_stitch: $chains chains do not split into a west and an east column"
}
set joins [dict create]
set bits  [lrepeat $chains 0]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set joins $chain {}
}
for {set column 0} {$column < $columns} {incr column} {
  set side {}
  foreach entry $tile_chains {
    if {($columns == 1) || (([lindex $entry 3] < $middle) == ($column == 0))} {
      lappend side $entry
    }
  }
  set side [lsort -real -index 4 $side]
  for {set index 0} {$index < [llength $side]} {incr index} {
    set chain [expr {$column * $column_chains + $index * $column_chains / [llength $side]}]
    dict lappend joins $chain [lindex $side $index]
    lset bits $chain [expr {[lindex $bits $chain] + [lindex $side $index 2]}]
  }
}

# First top flop of each chain, west column first and south to north
set total [expr {$count + [tcl::mathop::+ 0 {*}$bits]}]
set starts {}
set before 0
for {set chain 0} {$chain <= $chains} {incr chain} {
  lappend starts [expr {$chain * $total / $chains - $before}]
  if {$chain < $chains} { incr before [lindex $bits $chain] }
}

# Index of the flop nearest to a point, among those that a flop follows
proc nearest {order x y} {
  set best 0
  set least 1e30
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[llength [lindex $order $index]] != 3 || [llength [lindex $order $index+1]] == 2} continue
    lassign [lindex $order $index] inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $index
    }
  }
  return $best
}

# Each tile chain is entered after the flop nearest its pins, so a chain
# that takes two chains of one tile passes a single top flop between them.
set orders {}
if {$columns > 1} {
  set flops [lsort -real -index 1 $flops]
}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $column_chains}]
  set last  [expr {$first + $column_chains}]
  set members [lsort -real -index 2 [lrange $flops [lindex $starts $first] [expr {[lindex $starts $last] - 1}]]]
  set outward [expr {$column == 0 ? -1 : 1}]
  set fit     [expr {$columns > 1}]

  for {set chain $first} {$chain < $last} {incr chain} {
    set offset [expr {[lindex $starts $chain] - [lindex $starts $first]}]
    set size   [expr {[lindex $starts [expr {$chain + 1}]] - [lindex $starts $chain]}]
    set strip  [lrange $members $offset [expr {$offset + $size - 1}]]
    set half   [expr {[llength $strip] / 2}]
    set order  [concat \
      [serpentine [lrange $strip $half end] $outward $fit] \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] [expr {-$outward}] $fit]]

    foreach entry [dict get $joins $chain] {
      lassign $entry tile tile_chain length x y
      set order [linsert $order [expr {[nearest $order $x $y] + 1}] [list $tile $tile_chain]]
    }
    lappend orders $order
  }
}

# ============================================================================
# Lockup latches
# ============================================================================
# A tile's registers are clocked through the tile's own tree, which stands
# skewed from the top's, so shift hold across the tile edge can't be met by
# balancing alone. A latch open while its clock is low, clocked from the
# driving side, holds each bit for half a period past that side's edge.

# Nearest row site to a point in DBU
proc place_on_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set least 1e30
  foreach row [[$inst getBlock] getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set at   [expr {min([$box xMax] - $width, max([$box xMin], $x))}]
    set at   [expr {[$box xMin] + ($at - [$box xMin]) / $site * $site}]
    set distance [expr {abs($at - $x) + abs([$box yMin] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best [list $at [$box yMin] [$row getOrient]]
    }
  }
  lassign $best at row_y orient
  $inst setLocation $at $row_y
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
}

proc lockup_latch {block name data clock pin} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set box   [$pin getBBox]
  place_on_row $latch [$box xMin] [$box yMin]
  place_on_row $tie [[$latch getBBox] xMax] [[$latch getBBox] yMin]

  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  return [output_net $latch Q]
}

# ============================================================================
# Stitching
# ============================================================================
set lengths {}
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Head: scan_in through a buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [port_net $block "scan_in\[$chain\]"]
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 923 "scan_stitch: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [scan_buffer $block "scan_in_buffer_$chain" $in_port]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $buffer X]

  # Body, with a latch wherever the chain leaves a tile or enters one
  set length  0
  set source  ""
  set clock   ""
  set out_pin ""
  foreach element $order {
    lassign $element inst tile_chain
    set tile [expr {[[$inst getMaster] isBlock] ? $inst : ""}]
    if {$clock ne "" && $tile ne $source} {
      set pin [expr {$tile ne "" ? [$tile findITerm "scan_in\[$tile_chain\]"] : $out_pin}]
      set previous [lockup_latch $block "scan_lockup_${chain}_$latches" $previous $clock $pin]
      incr latches
    }
    if {$tile ne ""} {
      [$tile findITerm "scan_in\[$tile_chain\]"] connect $previous
      set out_pin  [$tile findITerm "scan_out\[$tile_chain\]"]
      set previous [output_net $tile "scan_out\[$tile_chain\]"]
      set clock    [[$tile findITerm clk] getNet]
      incr length [lindex $tile_lengths $tile_chain]
    } else {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      set clock    [[$inst findITerm CLK] getNet]
      incr length
    }
    set source $tile
  }
  lappend lengths $length

  # Tail: the last flop through a buffer to scan_out, in place of its tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [port_net $block "scan_out\[$chain\]"]
  $out_port disconnect
  drop_idle_driver $out_net
  set buffer [scan_buffer $block "scan_out_buffer_$chain" $out_port]
  [$buffer findITerm A] connect $previous
  set tail [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $tail
  $out_port connect $tail
}

global_connect
if {[llength $tiles]} {
  utl::info FLW 924 "scan_stitch: $count flops and [llength $tile_chains] tile chains in $chains chains of [join $lengths {, }], $latches lockup latches"
} else {
  utl::info FLW 924 "scan_stitch: $count flops in $chains chains of [join $lengths {, }]"
}
