# ============================================================================
# scan_replace.tcl   Swap every flip-flop for its scan twin
# ============================================================================
# Runs before the power grid exists, because the swap crashes on this kit
# once the grid is built. The scan data pins stay open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan_replace: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

# Plain flops
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_s?df} $master_name]
            && $master_name ni [dict values $scan_twins]} {
    utl::error FLW 902 "scan_replace: [$inst getName] is a $master_name, which has no scan twin here"
  }
}

# Swap
# A master with other pins can't be swapped in place, so each flop is
# rebuilt under its own name with the same connections.
foreach flop $flops {
  set name     [$flop getName]
  set twin     [$db findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
  set location [$flop getLocation]
  set orient   [$flop getOrient]
  set status   [$flop getPlacementStatus]

  set connections {}
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
  }
}

utl::info FLW 903 "scan_replace: [llength $flops] flip-flops swapped for scan twins"
