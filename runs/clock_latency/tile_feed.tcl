# ============================================================================
# tile_feed.tcl   Tile clock pins fed from the tree root
# ============================================================================

# The tiles sit at leaves of the macro H-tree, so every register waits for the
# tiles' 1.77 ns insertion delay behind the full tree depth. Here a buffer beside
# the tree's root buffer, on the same input net, feeds each tile pin through its
# own chain of sg13g2_buf_8 along an L path, one buffer every feed_spacing
# microns. delay_trim.tcl then removes register-side delay cells against the
# earlier tiles.

set feed_spacing [expr {[info exists ::env(FEED_SPACING)] ? $::env(FEED_SPACING) : 600.0}]
set feed_root clkbuf_0_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_8]

set root [$block findInst $feed_root]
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
puts [format "FEED root at %.0f %.0f um" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]

foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
  set pin [[$block findInst $tile] findITerm clk]
  lassign [$pin getAvgXY] ok x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / ($feed_spacing * $dbu))) - 1)}]
  set net $source_net
  for {set i 1} {$i <= $count} {incr i} {
    # Walk the L path: horizontal leg first, then vertical
    set along [expr {double($length) * $i / ($count + 1)}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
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
  $pin disconnect
  $pin connect $net
  puts [format "FEED %s %.0f um, %d buffers" $tile [expr {double($length) / $dbu}] $count]
}

detailed_placement -max_displacement {1000 200}
