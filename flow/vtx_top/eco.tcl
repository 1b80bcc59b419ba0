# ============================================================================
# eco.tcl   Timing and electrical repair on the detailed-routed top
# ============================================================================
# Sourced before the fill cells go in, on the routed database. The routed
# wires are extracted, and the repair times every net that it leaves alone
# on that extraction; the nets that it changes are timed on placement
# estimates until they are routed again. Capacitance is read at 1.12 times
# the extraction, the scale of the sign-off tool's own parasitics (the
# C_UNIT of its SPEF): on the layout of top_route_d both then read the same
# setup slack, -2.302 ns at func slow (run eco_trial).
#
# Order: slew, load and fanout of signal nets are repaired; then setup
# under func, hold under
# func at both corners and under shift; endpoints that hold repair leaves
# get a delay cell at the load pin (hold_fix.tcl). Only new and changed
# cells are legalized: every other cell is locked meanwhile, so that no
# cell moves under existing wires. Nets whose pins changed, or whose cells
# were added, moved or resized, lose their wires and are routed again from
# the updated guides, and so do the nets on ports and on macro and tile
# pins, because the router cannot read back its own segments at those
# off-grid pins (DRT-1010).
#
# Nets on tile pins are not repaired: each carries a diode beside its tile
# pin or beside its loads (antenna.tcl), which a buffer would part from
# the pin that it protects. A tile input that misses hold gets its delay
# cell at the net's driver (hold_fix.tcl).
#
# The clock tree is left as it is. Clock buffers split here, with their
# new nets, made two thirds of the router's violations in run top_eco_b
# (2,228 after 16 passes); without them the router came down to 151
# after nine passes (run eco_noclock_trial). Fanout and slew of the clock
# tree belong in the tree stage.

source $::env(BLOCK_DIR)/hold_fix.tcl

set block [ord::get_db_block]

# ============================================================================
# Snapshots
# ============================================================================
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# ============================================================================
# Parasitics
# ============================================================================
# Extraction runs in a session of its own: in this one it left the wires
# so that the detailed router read 1.28 million violations after its first
# pass, against 56,468 when the layout was first routed.
set spef $::env(RESULTS_DIR)/5_eco_extracted.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef \
  EXTRACT_RULES=$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules \
  openroad -no_splash -exit -threads 4 $::env(BLOCK_DIR)/extract.tcl \
  > $::env(LOG_DIR)/5_eco_extract.log 2>@1
exec sed -i {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $spef
if { [exec grep -c {^\*C_UNIT 1.12 PF$} $spef] != 1 } {
  utl::error FLW 981 "eco: capacitance scale not set in $spef"
}

# ============================================================================
# Repair
# ============================================================================
set tile_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vtx_tile" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      $net setDoNotTouch 1
      lappend tile_nets $net
    }
  }
}
puts "eco: [llength $tile_nets] nets on tile pins left as they are"

set instances_before [instance_state $block]
set nets_before      [net_state $block]

# Routed nets are timed on the extraction, changed nets on placement
# estimates with the same scale on capacitance.
proc set_up_parasitics {spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Changed nets: placement estimates with the same scale on capacitance
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.12 * 1.73072E-04}]
  set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {1.12 * 1.44812E-04}]
  read_mode func
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_up_parasitics $spef
report_state "func as routed"

# Only a stop in its own legalization, on a buffer over a tile (DPL-0036),
# is carried on from: the legalization below places such buffers.
if { [catch { repair_design -slew_margin 10 -cap_margin 10 -verbose } message] } {
  puts "eco: repair_design stopped: $message"
  if { ![string match "*DPL-0036*" $message] } {
    utl::error FLW 982 "eco: repair_design failed"
  }
}
report_state "func after slew, load and fanout repair"

# repair_design buffers a net along its placement estimate, which misses
# the routed detours around the spine SRAMs: an o21ai_1 whose load 386 um
# away is joined by 279 fF of wire stays at 4.1 ns of slew. Each net still
# over the slew or load limit on its extracted wires gets a buffer at its
# driver that takes over every load.
proc drive_routed_loads {cell} {
  set report [file join $::env(REPORTS_DIR) eco_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators -format end > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets {}
  foreach line $lines {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set inserted 0
  set resized 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver [$db_net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    # A net on a tile pin keeps its wiring: a buffer driver is sized up
    if { [$db_net isDoNotTouch] } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 8 } {
        set bigger [expr {$size == 1 ? 4 : 8}]
        foreach pin [get_pins -of_objects $net] {
          if { [get_property $pin direction] eq "output" } {
            replace_cell [$pin instance] sg13g2_buf_$bigger
          }
        }
        incr resized
      }
      continue
    }
    lassign [$driver getAvgXY] ok x y
    if { !$ok } {
      continue
    }
    # Loads go to the buffers in groups of at most eight, the fanout limit
    # of the kit's cells: in run top_eco_d one buffer took every load of
    # its net, and five of them drove up to 13.
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "input" } { lappend loads $pin }
    }
    # An output port stays on the driver's own net
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { [llength $loads] <= 8 } {
      incr inserted
      insert_buffer -buffer_cell $cell -net $name -location $location \
        -buffer_name eco_drive_$inserted -net_name eco_drive_net_$inserted
      continue
    }
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [lrange $loads $first [expr {$first + 7}]] -location $location \
        -buffer_name eco_drive_$inserted -net_name eco_drive_net_$inserted
    }
  }
  puts "eco: $resized buffers on tile nets sized up"
  return $inserted
}
puts "eco: [drive_routed_loads sg13g2_buf_8] nets driven by a buffer at their driver"
report_state "func after driver buffers"

# Hold delay cells of the earlier stages that failing setup paths pass and
# hold no longer needs on the extraction go first (hold_trim.tcl); the
# hold repair below puts delay back where it is still needed.
source $::env(BLOCK_DIR)/hold_trim.tcl
puts "eco: [llength [hold_trim_cells 600 0.05]] hold delay cells removed from failing setup paths"
report_state "func after hold cell trim"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
report_state "func after setup repair"
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
read_mode shift
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
# Delay cells may go before the loads of tile outputs, whose diodes stay
# beside them, but not before tile inputs (hold_fix.tcl)
foreach net $tile_nets {
  $net setDoNotTouch 0
}
foreach mode {func shift} {
  read_mode $mode
  puts "eco: [fix_hold_loads sg13g2_dlygate4sd3_1 3 0.5] delay cells under $mode"
}
# Tile inputs under func only: under shift, after 237 cells under func,
# the first run of this step stopped on a net that it could not find
# (ODB-0440) before it printed a line
read_mode func
puts "eco: [delay_tile_inputs 2 0.1] delay cells at drivers of tile inputs under func"

# ============================================================================
# Legalization of new and changed cells
# ============================================================================
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  set name [$inst getName]
  if { [dict exists $instances_before $name]
       && [dict get $instances_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked during legalization"
# Buffers on long nets can land over a tile, up to 490 um from a row
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ============================================================================
# Routing
# ============================================================================
# Nets whose pins changed, or whose cells were added, moved or resized,
# lose their wires before the whole design is routed globally again with
# the routing stage's layers and adjustments (global_route.tcl). A net
# that still holds its wire keeps its old guides in the global route: in
# run top_eco_c, two nets whose far loads had gone to a new buffer in the
# spine channel kept guides over the SRAMs to the old loads, and the
# router held about 100 shorts with the SRAMs' supply pins for 30 passes.
# With the incremental global route open during the repair, the repair
# stopped on the split clock nets (GRT-0703), and opened only around the
# legalization it left 427 new nets without guides.
set instances_after [instance_state $block]
set nets_after      [net_state $block]
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $instances_before $name]
                     || [dict get $instances_before $name] ne [dict get $instances_after $name]}]
  if { !$changed && ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { dict set reroute [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name] } {
    dict set reroute $name $net
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" } { dict set reroute [$net getName] $net }
}

set removed 0
dict for {name net} $reroute {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

source [file dirname $::env(BLOCK_DIR)]/common/fastroute.tcl
foreach {layer adjustment} {Metal2 0.65  Metal3 0.30  Metal4 0.15  Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net to be routed again needs guides from the global route
set unguided {}
dict for {name net} $reroute {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  if { [llength [$net getGuides]] == 0 } { lappend unguided $name }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 983 "eco: [llength $unguided] nets without guides, first [lrange $unguided 0 4]"
}
write_db $::env(RESULTS_DIR)/5_eco_unrouted.odb

proc route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -drc_report_iter_step 5 -verbose 1
}
route
write_db $::env(RESULTS_DIR)/5_eco_routed.odb
# New wires can break the antenna rule: diodes, then routing again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

estimate_parasitics -placement
read_mode func
report_state "func after the ECO route, changed nets on placement estimates"

# The stage's database goes on under the flow's constraints
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
