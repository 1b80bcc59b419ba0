# ============================================================================
# antenna.tcl   Diodes at the tiles' edges, before global routing
# ============================================================================
# The tile's abstract carries no antenna values, so a net that crosses a
# tile's edge can break the antenna rule in the merged GDS while the router's
# own check passes: inside the tile, an input's gate sees the top's metal,
# and at the top, a gate driven by a tile output sees metal that only the
# tile's driver joins later. One sg13g2_antennanp goes beside each tile input
# pin and beside each top gate that a tile output drives; legalization then
# moves each to the nearest free site.

set block  [ord::get_db_block]
set db     [ord::get_db]
set diode  [$db findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  utl::error FLW 961 "antenna: sg13g2_antennanp is not loaded"
}

# A diode is named after its tile pin, with a bus bit's brackets replaced
# by underscores: the SPEF and the netlist escape brackets in a plain
# instance name differently, and sign-off could not join such diodes to
# their nets.
proc diode_beside {block diode net x y name} {
  set name [string map {"\[" "_" "\]" "_"} $name]
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set inputs  0
set outputs 0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne "vtx_tile" } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set mterm [$iterm getMTerm]
    set box   [$iterm getBBox]
    if { [$mterm getIoType] eq "INPUT" } {
      diode_beside $block $diode $net [$box xMin] [$box yMin] \
        "antenna_in_[$tile getName]_[$mterm getName]"
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      set k 0
      foreach load [$net getITerms] {
        if { [$load getInst] == $tile || ![$load isInputSignal] } {
          continue
        }
        if { [[[$load getInst] getMaster] getType] ne "CORE" } {
          continue
        }
        set load_box [$load getBBox]
        diode_beside $block $diode $net [$load_box xMin] [$load_box yMin] \
          "antenna_out_[$tile getName]_[$mterm getName]_$k"
        incr k
        incr outputs
      }
    }
  }
}

if { $inputs == 0 } {
  utl::error FLW 962 "antenna: no tile inputs found"
}
utl::info FLW 963 "antenna: $inputs diodes at tile inputs, $outputs at gates that tiles drive"

global_connect
detailed_placement
check_placement -verbose
