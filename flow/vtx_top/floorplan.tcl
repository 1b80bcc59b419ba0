# ============================================================================
# floorplan.tcl   Top outline, macros, tiles and pins
# ============================================================================

source flow/common/scan_replace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

set site_width   0.48
set keepout      10.0
set band_height  302.40
set back_gap     3.78
set table_gap    20.16
set tile_gap     30.24
set mouth_width  40.0
set pin_pitch    4.80

set hit_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set align_master RM_IHPSG13_1P_256x48_c2_bm_bist
set gain_master  RM_IHPSG13_1P_256x16_c2_bm_bist
set tile_master  vtx_tile

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 941 "floorplan: master $name is not loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Returns {key instance ...} for every instance of a master, the key being
# the first capture of the first pattern that matches the instance name.
proc find_by_name {master patterns expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set key ""
    foreach pattern $patterns {
      if { [regexp $pattern [$inst getName] -> first second] } {
        set key "$first$second"
        break
      }
    }
    if { $key == "" || [dict exists $found $key] } {
      utl::error FLW 942 "floorplan: cannot place [$inst getName] ($master)"
    }
    dict set found $key $inst
  }
  if { $expected > 0 && [dict size $found] != $expected } {
    utl::error FLW 943 "floorplan: found [dict size $found] of $expected $master instances"
  }
  return $found
}

# The SRAMs' pins lie off any track pitch, so macros go exactly where the
# floorplan puts them, on the site and row grid.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# South band: table SRAMs
# ----------------------------------------------------------------------------

# Lane 0 lies west, lane 1 east. The gain tables take the corners and the
# alignment tables sit next to the pins, flush with the core's south edge
# and with their pins facing north into the band.
lassign [master_size $align_master] align_w align_h
lassign [master_size $gain_master]  gain_w  gain_h

set aligns [find_by_name $align_master {{u_align_([01])\..*u_macro$}} 2]
set gains  [find_by_name $gain_master  {{u_gain_([01])\..*u_macro$}}  2]

put [dict get $gains 0]  $core_lx $core_ly MX
put [dict get $aligns 0] [snap [expr {$core_lx + $gain_w + $table_gap}] $site_width] $core_ly MX
put [dict get $gains 1]  [snap_down [expr {$core_ux - $gain_w}] $site_width] $core_ly MX
put [dict get $aligns 1] [snap_down [expr {$core_ux - $gain_w - $table_gap - $align_w}] $site_width] $core_ly MX

set band_top [expr {$core_ly + $band_height}]

# ----------------------------------------------------------------------------
# Spine: hit SRAMs
# ----------------------------------------------------------------------------

# Back-to-back pairs from south to north: 0x 0y | A | 1x 1y | B | 2x 2y | C |
# 3x 3y | D. Each x buffer faces south (R0) and each y buffer north (MX).
lassign [master_size $hit_master] hit_w hit_h

set hits [find_by_name $hit_master {{u_hit_buffer_([0-3])([xy])\..*u_macro$}} 8]

set spine_x  [snap [expr {($core_lx + $core_ux - $hit_w) / 2.0}] $site_width]
set spine_ux [expr {$spine_x + $hit_w}]
set channel  [expr {($core_uy - $band_top - 8 * $hit_h - 4 * $back_gap) / 4.0}]
set channels {}

for {set layer 0} {$layer < 4} {incr layer} {
  set y_x [expr {$band_top + $layer * (2 * $hit_h + $back_gap + $channel)}]
  set y_y [expr {$y_x + $hit_h + $back_gap}]
  put [dict get $hits ${layer}x] $spine_x $y_x R0
  put [dict get $hits ${layer}y] $spine_x $y_y MX
  lappend channels [list [expr {$y_y + $hit_h}] [expr {$y_y + $hit_h + $channel}]]
}

utl::info FLW 944 [format "floorplan: spine at x %.2f, channels %.2f um tall" $spine_x $channel]

# ----------------------------------------------------------------------------
# Tile columns
# ----------------------------------------------------------------------------

# Even tiles stand west (R0, pins east) and odd tiles east (MY, pins west),
# in pairs numbered from the north, each column resting on the band.
lassign [master_size $tile_master] tile_w tile_h

set tiles [find_by_name $tile_master {{u_tile_([0-9]+)$} {\[([0-9]+)\\?\]\.u_tile$}} 0]
set tile_rows [expr {([dict size $tiles] + 1) / 2}]
set column_h  [expr {$tile_rows * $tile_h + ($tile_rows - 1) * $tile_gap}]

if { $column_h > $core_uy - $band_top + 0.001 } {
  utl::error FLW 945 [format "floorplan: tile columns need %.2f um, the core has %.2f" \
                        $column_h [expr {$core_uy - $band_top}]]
}
if { $core_lx + $tile_w > $spine_x - $keepout || $core_ux - $tile_w < $spine_ux + $keepout } {
  utl::error FLW 946 "floorplan: tile columns overlap the spine"
}

dict for {index inst} $tiles {
  set row [expr {$index / 2}]
  set y   [expr {$band_top + ($tile_rows - 1 - $row) * ($tile_h + $tile_gap)}]
  if { $index % 2 == 0 } {
    set x      $core_lx
    set orient R0
  } else {
    set x      [snap_down [expr {$core_ux - $tile_w}] $site_width]
    set orient MY
  }
  put $inst $x $y $orient
}

set strip_w [expr {$spine_x - $core_lx - $tile_w}]
utl::info FLW 947 [format "floorplan: side strips %.2f um wide" $strip_w]

# ----------------------------------------------------------------------------
# Keep-outs and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $keepout -halo_width_y $keepout

# The plain channels between tiles, and the sliver above the top tiles,
# take no cells at all.
foreach side [list [list $core_lx [expr {$core_lx + $tile_w}]] \
                   [list [snap_down [expr {$core_ux - $tile_w}] $site_width] $core_ux]] {
  lassign $side x0 x1
  for {set row 0} {$row < $tile_rows} {incr row} {
    set y0 [expr {$band_top + $row * ($tile_h + $tile_gap) + $tile_h}]
    set y1 [expr {$row == $tile_rows - 1 ? $core_uy : $y0 + $tile_gap}]
    if { $y1 - $y0 > 0.01 } {
      create_blockage -region [list $x0 $y0 $x1 $y1]
    }
  }
}

# Soft blockages keep the placer's first pass out of each channel's mouth,
# where its wires turn into the side strips.
foreach span $channels {
  lassign $span y0 y1
  create_blockage -soft -region [list [expr {$spine_x - $mouth_width / 2}] $y0 \
                                      [expr {$spine_x + $mouth_width / 2}] $y1]
  create_blockage -soft -region [list [expr {$spine_ux - $mouth_width / 2}] $y0 \
                                      [expr {$spine_ux + $mouth_width / 2}] $y1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West to east along the south edge, in the order of the link block's north
# edge. The clock sits under the spine's centre line.
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set pin_order [concat \
  [bits scan_in 0 3] [bits scan_out 0 3] \
  [bits hit_in_data 0 31] hit_in_valid hit_in_ready \
  [bits trig_out_data 0 31] \
  scan_en test_mode rst_n clk \
  trig_out_valid trig_out_ready \
  [bits trig_out_data 32 63] \
  [bits hit_in_data 32 63] \
  [bits scan_in 4 7] [bits scan_out 4 7]]

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if { [lsearch -exact $pin_order $name] < 0 } {
    utl::error FLW 948 "floorplan: port $name has no place in the pin order"
  }
}
foreach name $pin_order {
  if { [lsearch -exact $ports $name] < 0 } {
    utl::error FLW 949 "floorplan: port $name of the pin order is missing"
  }
}

set clock_x [snap [expr {($core_lx + $core_ux) / 2.0}] $site_width]
set clock_i [lsearch -exact $pin_order clk]

for {set i 0} {$i < [llength $pin_order]} {incr i} {
  set x [expr {$clock_x + ($i - $clock_i) * $pin_pitch}]
  place_pin -pin_name [lindex $pin_order $i] -layer Metal2 -location [list $x 0.5] \
    -pin_size {0.20 1.00} -force_to_die_boundary
}
