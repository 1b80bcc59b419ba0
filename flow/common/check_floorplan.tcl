# ============================================================================
# check_floorplan.tcl   Placed database against floorplan and scan targets
# ============================================================================
#
# Usage, from the project root:
#   CHECK_ODB=<placed .odb> CHECK_CONFIG=flow/<level>/config.mk \
#     openroad -no_init -exit flow/common/check_floorplan.tcl

# ============================================================================
# Targets
# ============================================================================

# level  utilization  tolerance  top layer  pin edge  scan chains
set targets {
  vtx_top  {util 52.0 tolerance 4.0 layer Metal5 edge south chains 8}
  vtx_tile {util 58.0 tolerance 4.0 layer Metal4 edge east  chains 4}
}

set sram_orients {R0 MX}
set tile_orients {R0 MY}
set tile_channel 40.0
set chain_spread 0.10
set facing_depth 30.0

# ============================================================================
# Reporting
# ============================================================================

set failures 0

proc report {status item detail} {
  global failures
  if { $status == "FAIL" } {
    incr failures
  }
  puts [format "%-4s  %-22s %s" $status $item $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# Reads "export NAME = value" from a make fragment, the first match wins.
proc config_value {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> value] } {
      return $value
    }
  }
  return ""
}

# ============================================================================
# Database and level
# ============================================================================

foreach name {CHECK_ODB CHECK_CONFIG} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    report FAIL setup "$name is not set or names no file"
    puts "CHECK FAIL"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]

if { ![dict exists $targets $level] } {
  report FAIL setup "no targets for level $level"
  puts "CHECK FAIL"
  exit 1
}
set target [dict get $targets $level]
report PASS setup "level $level, [file tail $::env(CHECK_ODB)]"

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy

# A floorplan database (CHECK_STAGE=floorplan) is judged on its starting
# utilization from the synthesized cells, before they are placed.
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isCore] && ![$master isFiller] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Rows exist only outside macros and their keep-outs, so the row area less
# the hard blockages over it is the area that the level's own cells share.
set row_boxes {}
set row_area  0.0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lappend row_boxes $box
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [box_um [$blockage getBBox]]
  foreach row $row_boxes {
    set row_area [expr {$row_area - [overlap $box $row]}]
  }
}

if { $row_area <= 0 } {
  report FAIL utilization "the database has no rows"
} elseif { $unplaced > 0 && $check_stage ne "floorplan" } {
  report FAIL utilization "$unplaced cells are not placed"
} else {
  set util [expr {100.0 * $cell_area / $row_area}]
  set goal [dict get $target util]
  set tolerance [dict get $target tolerance]
  set status [expr {abs($util - $goal) <= $tolerance ? "PASS" : "FAIL"}]
  report $status utilization [format "%.1f%% of %.0f um2 free (target %.0f%% +- %.0f)" \
                                $util $row_area $goal $tolerance]
}

# ============================================================================
# Macros: orientation, facing edge, keep-out
# ============================================================================

# The pin edge of a placed macro is the die edge side nearest the mean of
# its signal pins.
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sx [expr {$sx + ($px0 + $px1) / 2}]
    set sy [expr {$sy + ($py0 + $py1) / 2}]
    incr count
  }
  if { $count == 0 } {
    return none
  }
  set mx [expr {$sx / $count}]
  set my [expr {$sy / $count}]
  set distances [list south [expr {$my - $y0}] north [expr {$y1 - $my}] \
                      west  [expr {$mx - $x0}] east  [expr {$x1 - $mx}]]
  set best none
  set least 1e30
  foreach {edge distance} $distances {
    if { $distance < $least } {
      set least $distance
      set best $edge
    }
  }
  return $best
}

proc facing_box {inst edge depth} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    west  { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east  { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
  }
  return {0 0 0 0}
}

set halo [lindex [config_value $::env(CHECK_CONFIG) MACRO_PLACE_HALO] 0]

if { [llength $macros] == 0 } {
  report PASS macros "none at this level"
} else {
  set bad_orient {}
  set bad_facing {}
  set bad_keepout {}
  foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set edge   [pin_edge $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1

    if { $master == "vtx_tile" } {
      set west   [expr {($x0 + $x1) / 2 < ($die_lx + $die_ux) / 2}]
      set wanted [expr {$west ? "R0" : "MY"}]
      set facing [expr {$west ? "east" : "west"}]
      if { $orient != $wanted || $orient ni $tile_orients } {
        lappend bad_orient "$name $orient"
      }
      if { $edge != $facing } {
        lappend bad_facing "$name pins $edge"
      }
    } else {
      if { $orient ni $sram_orients } {
        lappend bad_orient "$name $orient"
      }
      set front [facing_box $inst $edge [expr {$halo + $facing_depth}]]
      set rows 0.0
      foreach row $row_boxes {
        set rows [expr {$rows + [overlap $front $row]}]
      }
      set blocked 0
      foreach other $macros {
        if { $other != $inst && [overlap $front [box_um [$other getBBox]]] > 0 } {
          set blocked 1
        }
      }
      if { $rows <= 0 || $blocked } {
        lappend bad_facing "$name pins $edge"
      }
    }

    if { $halo == "" } {
      continue
    }
    set zone [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
                   [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
    foreach row $row_boxes {
      if { [overlap $zone $row] > 0 } {
        lappend bad_keepout $name
        break
      }
    }
  }

  report [expr {[llength $bad_orient] ? "FAIL" : "PASS"}] orientation \
    [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] macros in R0/MX (SRAM) or R0/MY (tile)"}]
  report [expr {[llength $bad_facing] ? "FAIL" : "PASS"}] pin-edges \
    [expr {[llength $bad_facing] ? [join $bad_facing ", "] : "every macro's pins face logic"}]
  if { $halo == "" } {
    report FAIL keep-outs "MACRO_PLACE_HALO is not set in the flow settings"
  } else {
    report [expr {[llength $bad_keepout] ? "FAIL" : "PASS"}] keep-outs \
      [expr {[llength $bad_keepout] ? "rows within $halo um of [join $bad_keepout {, }]" : "no row within $halo um of a macro"}]
  }
}

# ============================================================================
# Pins
# ============================================================================

set wanted_edge [dict get $target edge]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr count
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set placed 1
      switch $wanted_edge {
        south { set ok [expr {abs($y0 - $die_ly) < 0.01}] }
        east  { set ok [expr {abs($x1 - $die_ux) < 0.01}] }
      }
      if { !$ok } {
        lappend wrong [$bterm getName]
      }
    }
  }
  if { !$placed } {
    lappend wrong "[$bterm getName] (unplaced)"
  }
}
if { $count == 0 } {
  report FAIL pin-side "no signal ports"
} else {
  report [expr {[llength $wrong] ? "FAIL" : "PASS"}] pin-side \
    [expr {[llength $wrong] ? "[llength $wrong] off the $wanted_edge edge: [lrange $wrong 0 5]" : "$count ports on the $wanted_edge edge"}]
}

# ============================================================================
# Routing layers
# ============================================================================

set wanted_layer [dict get $target layer]
set setting [config_value $::env(CHECK_CONFIG) MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set limit [$tech findLayer $wanted_layer]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$limit getRoutingLevel] } {
        lappend above [$bterm getName]
      }
    }
  }
}
if { $setting != $wanted_layer } {
  report FAIL routing-layers "MAX_ROUTING_LAYER is '$setting', the level routes up to $wanted_layer"
} elseif { [llength $above] } {
  report FAIL routing-layers "ports above $wanted_layer: [lrange $above 0 5]"
} else {
  report PASS routing-layers "MAX_ROUTING_LAYER $setting, no signal port above it (wires are judged at sign-off)"
}

# ============================================================================
# Tile channels
# ============================================================================

set tiles {}
foreach inst $macros {
  if { [[$inst getMaster] getName] == "vtx_tile" } {
    lappend tiles [box_um [$inst getBBox]]
  }
}
if { [llength $tiles] == 0 } {
  report PASS tile-channels "no tiles at this level"
} else {
  set widest 0.0
  set worst  ""
  foreach a $tiles {
    lassign $a ax0 ay0 ax1 ay1
    set nearest 1e30
    foreach b $tiles {
      lassign $b bx0 by0 bx1 by1
      if { $a == $b || min($ax1, $bx1) <= max($ax0, $bx0) || $by0 < $ay1 } {
        continue
      }
      set nearest [expr {min($nearest, $by0 - $ay1)}]
    }
    if { $nearest < 1e30 && $nearest > $widest } {
      set widest $nearest
      set worst [format "above the tile at (%.1f, %.1f)" $ax0 $ay0]
    }
  }
  set status [expr {$widest <= $tile_channel ? "PASS" : "FAIL"}]
  report $status tile-channels [format "widest %.2f um %s (limit %.0f)" $widest $worst $tile_channel]
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain runs from a scan_in port through the scan data pins (SCD) of scan
# flops, and through the chains of hardened tiles, to a scan_out port.
# Between two of them it may pass buffers, inverters and lockup latches, and
# a flop's output also feeds functional logic, so each step searches the
# fanout through such cells for the next scan data pin, tile scan input or
# scan output. A tile chain counts its own flops, traced in the database
# that the tile's abstract is written from.
proc passes_through {iterm} {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [[$iterm getInst] findITerm SCD] != "NULL" } {
    return 0
  }
  if { [string match "*dll*" [$master getName]] } {
    return [expr {[[$iterm getMTerm] getName] == "D"}]
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} } {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Returns {kind object latch}, where latch is the clock net of a latch that
# the step passed, or "" when it passed none.
proc next_in_chain {net visited} {
  set frontier [list [list $net ""]]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current latch
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
          return [list port [$bterm getName] $latch]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if { $pin == "SCD" && ![dict exists $visited [$inst getName]] } {
          return [list flop $inst $latch]
        }
        if { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]
             && ![dict exists $visited "[$inst getName]/$pin"] } {
          return [list tile [list $inst $chain] $latch]
        }
        if { [passes_through $iterm] } {
          set passed [expr {[string match "*dll*" [[$inst getMaster] getName]] ? [clock_net $inst] : $latch}]
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [list [$out getNet] $passed]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list open "" ""]
}

# Returns {end bits members faults}. Where the chain passes between a tile
# and the top, or between two tiles, a latch clocked from the driving side
# must sit on the step.
proc follow_chain {net tile_lengths} {
  set visited {}
  set bits    0
  set faults  {}
  set side    top
  set clock   "NULL"
  while { 1 } {
    lassign [next_in_chain $net $visited] kind found latch
    if { $kind != "flop" && $kind != "tile" } {
      return [list $found $bits [dict keys $visited] $faults]
    }
    if { $kind == "flop" } {
      set name  [$found getName]
      set owner top
      set net   "NULL"
      foreach pin {Q Q_N} {
        set out [$found findITerm $pin]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          set net [$out getNet]
          break
        }
      }
      incr bits
    } else {
      lassign $found found chain
      set name  "[$found getName]/scan_in\[$chain\]"
      set owner [$found getName]
      set net   [[$found findITerm "scan_out\[$chain\]"] getNet]
      if { $chain >= [llength $tile_lengths] } {
        return [list "untraced $name" $bits [dict keys $visited] $faults]
      }
      incr bits [lindex $tile_lengths $chain]
    }
    if { $clock != "NULL" && $owner != $side } {
      if { $latch == "" } {
        lappend faults "no lockup latch before $name"
      } elseif { $latch != $clock } {
        lappend faults "lockup latch before $name not clocked from [$clock getName]"
      }
    }
    dict set visited $name 1
    set side  $owner
    set clock [clock_net $found]
    if { $net == "NULL" } {
      return [list open $bits [dict keys $visited] $faults]
    }
  }
}

# Tile chains
set tiles {}
foreach inst $macros {
  if { [$inst findITerm "scan_in\[0\]"] != "NULL" } {
    lappend tiles $inst
  }
}
set tile_lengths {}
set tile_odb ""
if { [llength $tiles] } {
  set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : [config_value $::env(CHECK_CONFIG) TILE_DIR]}]
  set tile_odb $tile_dir/4_cts.odb
  if { [file readable $tile_odb] } {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_odb
    set tile_block [[$tile_db getChip] getBlock]
    for {set chain 0} {[$tile_block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
      lassign [follow_chain [[$tile_block findBTerm "scan_in\[$chain\]"] getNet] {}] end bits
      if { $end != "scan_out\[$chain\]" } {
        break
      }
      lappend tile_lengths $bits
    }
    odb::dbDatabase_destroy $tile_db
  }
}

# Top chains
set chains  {}
set broken  {}
set faults  {}
set owners  [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    lappend broken "[$bterm getName] unconnected"
    continue
  }
  lassign [follow_chain $net $tile_lengths] end bits members chain_faults
  lappend faults {*}$chain_faults
  foreach member $members {
    if { [dict exists $owners $member] } {
      lappend faults "$member on chains [dict get $owners $member] and $index"
    }
    dict set owners $member $index
  }
  if { $end != "scan_out\[$index\]" || $bits == 0 } {
    lappend broken "[$bterm getName] ($end after $bits bits)"
  } else {
    lappend chains $bits
  }
}

# Full scan: every scan flop and every tile chain lies on a chain
set outside {}
set tile_chains 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" && ![dict exists $owners [$inst getName]] } {
    lappend outside [$inst getName]
  }
}
foreach inst $tiles {
  for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
    incr tile_chains
    if { ![dict exists $owners "[$inst getName]/scan_in\[$chain\]"] } {
      lappend outside "[$inst getName]/scan_in\[$chain\]"
    }
  }
}

set expected [dict get $target chains]
set setting  [config_value $::env(CHECK_CONFIG) SCAN_CHAINS]
if { $check_stage eq "floorplan" } {
  report SKIP scan-chains "a floorplan database: chains are stitched after global placement and judged on the placed one"
} elseif { $setting != $expected } {
  report FAIL scan-chains "SCAN_CHAINS is '$setting', the level needs $expected chains"
} elseif { [llength $tiles] && [llength $tile_lengths] == 0 } {
  report FAIL scan-chains "no traced tile chains in '$tile_odb'"
} elseif { [llength $chains] == 0 } {
  report FAIL scan-chains "not stitched yet: [llength $broken] scan inputs reach no scan output through scan flops"
} elseif { [llength $chains] != $expected || [llength $broken] } {
  report FAIL scan-chains "[llength $chains] of $expected chains stitched; [join [lrange $broken 0 3] {, }]"
} elseif { [llength $faults] } {
  report FAIL scan-chains "[llength $faults] faults: [join [lrange $faults 0 3] {, }]"
} elseif { [llength $outside] } {
  report FAIL scan-chains "[llength $outside] flops or tile chains on no chain: [join [lrange $outside 0 3] {, }]"
} else {
  set mean [expr {[tcl::mathop::+ {*}$chains] / double([llength $chains])}]
  set spread 0.0
  foreach length $chains {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
  set through ""
  if { [llength $tiles] } {
    set through ", [expr {[dict size $owners] - $tile_chains}] flops and $tile_chains tile chains of [join $tile_lengths /]"
  }
  set status [expr {$spread <= $chain_spread ? "PASS" : "FAIL"}]
  report $status scan-chains [format "%d chains, lengths %s, %.1f%% from the mean (limit %.0f%%)%s" \
                                [llength $chains] [join $chains /] [expr {100 * $spread}] [expr {100 * $chain_spread}] $through]
}

# ============================================================================
# Verdict
# ============================================================================

if { $failures > 0 } {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
exit 0
