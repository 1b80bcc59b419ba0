# ============================================================================
# clock.tcl   Tree edits, port budgets on the built tree, then timing repair
# ============================================================================
# The tree step runs with its own repair switched off. Its tree is then
# edited by database: each tile gets a clock feed of its own from beside
# the root buffer, and the latency buffers that the tiles no longer need
# are taken out (clock_tiles.tcl); clock buffers over the fanout limit, and
# those whose loads lie far apart, are split into copies near their loads
# (clock_fanout.tcl). Branch arrivals are then balanced by delay cells
# (clock_balance.tcl). The port budgets count from the mean clock arrival,
# which exists only now, so the top's SDC is read again before setup and
# hold are repaired.

set ::clock_tree_built 1
source $::env(BLOCK_DIR)/clock_tiles.tcl
source $::env(BLOCK_DIR)/clock_fanout.tcl
source $::env(BLOCK_DIR)/clock_balance.tcl
source $::env(BLOCK_DIR)/buffer_chains.tcl

# Hook scripts run inside a procedure: shared values are global
set ::tile_offsets   [tile_clock_offsets]
set ::tile_insertion [dict get $::tile_offsets vtx_tile]

proc clock_state {label} {
  read_sdc $::env(BLOCK_SDC)
  estimate_parasitics -placement
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(delaybuf|clkbuf|clkload|clock_split|clock_delay)} [$inst getName] -> kind] } {
      dict incr counts $kind
    }
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![string match "*dfrbp*" [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
    set a [get_property $pin arrival_max_rise]
    if { $a eq "" || ![string is double $a] || $a < -1e9 } { continue }
    lappend arrivals $a
  }
  set n [llength $arrivals]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $n}]
  puts [format "clock: %s: registers %d, mean %.3f, earliest %.3f, 98%% %.3f ns; %s" $label $n $mean \
    [lindex $sorted 0] [lindex $sorted [expr {int(0.98 * ($n - 1))}]] $counts]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==vtx_tile"] -filter "lib_pin_name==clk"] {
    puts [format "clock: %s: %s at %.3f ns, registers at %.3f ns" $label [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $::tile_insertion}]]
  }
}

# Tile feeds, one sg13g2_buf_8 every 600 um
clock_tiles::feed clkbuf_0_clk vtx_tile 600.0
detailed_placement
clock_state "tree with tile feeds"

# Latency buffers above registers that the tiles no longer hold late
clock_tiles::trim clk vtx_tile $::tile_insertion 0.05
clock_state "latency buffers trimmed"

# Buffers over the fanout limit are split. A split of every net whose
# loads span more than 200 um, into groups of 100 um, added 1,897 buffers
# and took the registers' 98th percentile from 3.74 to 6.31 ns (run
# top_cts_h), so spread-out leaves are left as they are.
puts "clock: [llength [clock_fanout::split [clock_fanout::over_limit] 1e6]] buffers added for fanout"
detailed_placement
clock_state "buffers split"

# Only the leaf nets whose clock pins are over 0.18 ns of slew at slow
# (about the sign-off limit of 150 ps at typ) are split, into groups of at
# most 120 um half perimeter: 71 pins were over 0.25 ns on the tree of
# top_cts_l, the worst 0.726 ns behind a buf_8 with seven loads far apart.
set slow_drivers [clock_fanout::slow_sinks 0.18]
puts "clock: [llength $slow_drivers] clock nets with pins over 0.18 ns of slew"
puts "clock: [llength [clock_fanout::split $slow_drivers 120]] buffers added for slew"
detailed_placement
clock_state "slow leaves split"

# Clock loads more than 1,000 um from their driver get relay buffers
# (clock_fanout.tcl). Tried on the balanced and repaired tree of top_cts_p
# (top_relay_probe_p, placement estimates): at 1,000 um 23 relays
# took the latest register from 4.536 to 4.252 ns with the 98th
# percentile unchanged at 4.03 ns; at 800 um 74 relays left it at 4.532,
# and at 500 um 546 relays, each a buffer level more on short hops, made
# it 7.291 ns.
puts "clock: [llength [clock_fanout::relay 1000 sg13g2_buf_8]] relay buffers on far clock loads"
detailed_placement -max_displacement {2000 400}
# The timing graph is built anew after the relays: with it kept, the
# balance's first insert_buffer stopped on a level check (STA-2300 at a
# lockup latch's input, top_cts_q).
sta::network_changed
clock_state "far loads relayed"

# Branch arrivals are balanced on the timed tree before any repair. The
# delay cells need the legalizer's grid.
balance_clock_tree clk 0.98 0.1 $::tile_offsets
detailed_placement
clock_state "balanced"

# The tree builder moves clock gates toward their registers, up to 1.4 mm
# from the logic that drives their enables, and leaves those nets unbuffered
# (a nor3_1 into 0.25 pF, 4.8 ns of slew). Slew and load are repaired before
# timing.
puts "clock: [buffer_chains::remove 6] repair buffers in chains removed"
repair_design_helper
repair_timing_helper
# Chains that the repair itself strung are taken out and repaired once more
if { [buffer_chains::remove 6] > 0 } {
  detailed_placement
  repair_design_helper
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_check_types -max_fanout -violators

# Clock-pin slew: the sign-off limit is 150 ps at the typical corner,
# which this stage does not load; the slow corner's figures show where
# the tree is weakest.
proc clock_pin_slews {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if { $slew eq "" || ![string is double $slew] } { continue }
    if { $slew > $limit } {
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if { $driver eq "" } {
        lappend over [list $slew [get_full_name $pin] [get_full_name $net] port [llength [get_pins -of_objects $net]]]
        continue
      }
      lappend over [list $slew [get_full_name $pin] [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] [llength [get_pins -of_objects $net]]]
    }
  }
  puts "clock: [llength $over] clock pins over $limit ns of slew at slow"
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "clock:   %.3f ns %s from %s (%s, %d pins)" {*}$item]
  }
}
clock_pin_slews 0.25
