# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================
# Runs after global placement. The flops are cut into SCAN_CHAINS strips of
# equal count from south to north. Each chain runs west through the upper
# half of its strip and back east through the lower half, so that both of
# its ends lie near the scan pins on the east edge.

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
# counted from the east (direction -1) or from the west (direction 1).
proc serpentine {flops direction} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(1, [llength $flops] / 8)}]
  set width [expr {max(1.0, ($east - $west) / $columns)}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set from [expr {$direction > 0 ? $x - $west : $east - $x}]
    set column [expr {min($columns - 1, int($from / $width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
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
# Stitching
# ============================================================================
set flops [lsort -real -index 2 $flops]
set lengths {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip $half end] -1] \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] 1]]
  lappend lengths [llength $order]

  # Head: scan_in through a buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [port_net $block "scan_in\[$chain\]"]
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 923 "scan_stitch: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [scan_buffer $block "scan_in_buffer_$chain" $in_port]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $buffer X]

  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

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
utl::info FLW 924 "scan_stitch: $count flops in $chains chains of [join $lengths {, }]"
