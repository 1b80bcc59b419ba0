# ============================================================================
# floorplan.tcl   Tile outline, scan flops and pins
# ============================================================================

source flow/common/scan_replace.tcl

# ============================================================================
# Outline
# ============================================================================
# ORFS sized its first outline with the ABC buffers and the plain flops in.
# The outline is drawn again here from the cell area after buffer removal
# and the scan swap, at the same utilization and aspect.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_area   [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      [$site getName]
source $::env(MAKE_TRACKS)

utl::info FLW 910 [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ============================================================================
# Pins
# ============================================================================
# Every signal pin is on the east edge, toward the feeder, from north to
# south in the order of the data flow, with the clock in the middle. A
# mirrored copy at the top faces them west.
set pin_groups {
  pair_in_valid pair_in_tag pair_in_index pair_in_electron pair_in_positron
  cfg_res_cut cfg_agree_cut cfg_angle_cut
  result_out_valid result_out_tag result_out_index result_out_pass
  result_out_residual result_out_z result_out_slope
  rst_n scan_en test_mode scan_in scan_out
}

proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string match "${base}\\\[*" $name]} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

set pins {}
foreach base $pin_groups {
  set bits [bus_bits $block $base]
  if {![llength $bits]} {
    utl::error FLW 911 "floorplan: no port matches $base"
  }
  lappend pins {*}$bits
}
set pins [linsert $pins [expr {[llength $pins] / 2}] clk]

set placed  [llength $pins]
set ported  [llength [$block getBTerms]]
set supply  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { incr supply }
}
if {$placed != $ported - $supply} {
  utl::error FLW 912 "floorplan: $placed pins in the order list, $ported ports on the block"
}

# Spread evenly over the core height on Metal3 tracks
set track      0.42
set pin_layer  Metal3
set span_top   [expr {$margin_y + $core_height - 2.0}]
set span       [expr {$core_height - 4.0}]
set pitch      [expr {floor($span / ($placed - 1) / $track) * $track}]
if {$pitch < 2 * $track} {
  utl::error FLW 913 "floorplan: $placed pins need [expr {2 * $track * $placed}] um of edge, [format %.1f $span] um available"
}

# The placer reports every pin that it centres on the edge.
suppress_message PPL 70
set y [expr {floor($span_top / $track) * $track}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $die_width $y] \
    -pin_size {0.80 0.20} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
unsuppress_message PPL 70
utl::info FLW 914 [format "floorplan: %d pins on the east edge at a pitch of %.2f um" $placed $pitch]
