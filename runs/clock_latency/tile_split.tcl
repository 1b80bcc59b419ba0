# ============================================================================
# tile_split.tcl   Clock gates and SRAMs moved behind one buffer
# ============================================================================

# The tree builder puts tiles, SRAMs and clock gates on one macro tree, so the
# tiles sit at the depth of a 353-sink H-tree. With the gates and SRAMs behind
# their own buffer, the macro tree keeps only the four tiles and that buffer.

set block [ord::get_db_block]
set root [$block findNet clk]
set master [[ord::get_db] findMaster sg13g2_buf_8]

set moved {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {$cell eq "vtx_tile"} continue
  if {[string match "*dfrbp*" $cell]} continue
  lappend moved $iterm
}

set net [odb::dbNet_create $block clk_macro_split]
$net setSigType CLOCK
set split [odb::dbInst_create $block $master clk_macro_split_buf]
[$split findITerm A] connect $root
[$split findITerm X] connect $net

set sx 0
set sy 0
foreach iterm $moved {
  set box [[$iterm getInst] getBBox]
  incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  $iterm connect $net
}
$split setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
$split setPlacementStatus PLACED
puts "SPLIT_BUF [llength $moved] loads moved behind clk_macro_split_buf"

detailed_placement -max_displacement {1000 200}
