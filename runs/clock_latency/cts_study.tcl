# ============================================================================
# cts_study.tcl   Top clock tree latency experiments
# ============================================================================

set P $::env(FLOW_HOME)/platforms/ihp-sg13g2
set S $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set R build/flow/vtx_top/results/ihp-sg13g2/vtx_top/base
set here [file dirname [file normalize [info script]]]

# Libraries and placed design
read_liberty $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} { read_liberty $S/${m}_slow_1p08V_125C.lib }
read_liberty build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/vtx_tile_slow.lib
read_db $R/3_place.odb
read_sdc $R/3_place.sdc
source $P/setRC.tcl

# Optional netlist step before the tree
if {[info exists ::env(PRE_SCRIPT)] && $::env(PRE_SCRIPT) ne ""} { source $::env(PRE_SCRIPT) }

# Tree
set t0 [clock seconds]
eval clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 -buf_list {{sg13g2_buf_4 sg13g2_buf_8}} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 $::env(EXP_ARGS)
puts "CTS time [expr {[clock seconds]-$t0}] s"
if {[info exists ::env(WRITE_DB)] && $::env(WRITE_DB) ne ""} { write_db $here/$::env(WRITE_DB) }

if {[info exists ::env(POST_SCRIPT)]} { foreach script $::env(POST_SCRIPT) { source $script } }

# Mission constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/vtx_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree cell counts
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(delaybuf|clkbuf|clkload|clone)} [$inst getName] -> p]} { dict incr counts $p }
}
puts "COUNTS $counts"

# Register arrivals and slews
set regs {}
set reg_slew 0.0
set reg_slew_pin none
set reg_slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match "*sdfrbpq*" $ref] && ![string match "*dfrbp*" $ref]} continue
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || ![string is double $a] || $a < -1e9} continue
  lappend regs $a
  set slew [get_property $pin slew_max]
  lappend reg_slews $slew
  if {$slew > $reg_slew} { set reg_slew $slew; set reg_slew_pin [get_full_name $pin] }
}
set n [llength $regs]
set mean [expr {[tcl::mathop::+ {*}$regs]/$n}]
set sorted [lsort -real $regs]
set sorted_slews [lsort -real $reg_slews]
puts [format "REG_SLEW p99 %.3f max %.3f at %s" [lindex $sorted_slews [expr {int(0.99 * [llength $reg_slews])}]] $reg_slew $reg_slew_pin]
puts [format "REGS n %d mean %.3f min %.3f p02 %.3f p98 %.3f max %.3f slew_max %.3f" $n $mean [lindex $sorted 0] [lindex $sorted [expr {int(0.02 * $n)}]] [lindex $sorted [expr {int(0.98 * $n)}]] [lindex $sorted end] $reg_slew]

# Tiles, whose registers sit 1.77 ns behind the pin
foreach pin [get_pins u_tile_*/clk] {
  set a [get_property $pin arrival_max_rise]
  puts [format "TILE %s pin %.3f regs %.3f slew %.3f" [get_full_name $pin] $a [expr {$a + 1.77}] [get_property $pin slew_max]]
}

# SRAM clock pins; unused B_CLK pins carry no arrival
set sram {}
set sram_slew 0.0
foreach pin [get_pins -hierarchical */*_CLK] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || ![string is double $a] || $a < -1e9} continue
  lappend sram $a
  set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
}
puts [format "SRAM n %d min %.3f max %.3f slew_max %.3f" [llength $sram] [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] $sram_slew]

# Worst slew and fanout over the tree cells and clock gates
set tree_slew 0.0
set tree_fanout 0
set tree_fanout_cell none
set over_limit 0
set no_loads 0
set gate_fanout 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set is_gate [string equal $master sg13g2_slgcp_1]
  if {!$is_gate && ![regexp {^(delaybuf|clkbuf)} $name]} continue
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {!$is_gate && $loads > 8} { incr over_limit }
    if {!$is_gate && $loads == 0} { incr no_loads }
    if {$is_gate} { set gate_fanout [expr {max($gate_fanout, $loads)}] } elseif {$loads > $tree_fanout} { set tree_fanout $loads; set tree_fanout_cell $name }
  }
}
foreach pin [get_pins -of_objects [get_cells -quiet {clkbuf* delaybuf*}] -filter "direction==output"] {
  set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
}
puts [format "TREE fanout_max %d (%s) over_8 %d no_loads %d gate_fanout_max %d out_slew_max %.3f" $tree_fanout $tree_fanout_cell $over_limit $no_loads $gate_fanout $tree_slew]

# Latency split per register: summed delay and cell count per part of the path
proc part_of {cell} {
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {$ref eq "sg13g2_slgcp_1"} { return gate }
  if {[string match delaybuf* $name]} { return delay }
  if {[string match clkbuf* $name]} { return tree }
  return other
}

# Counts and delays are kept apart above the first clock gate (up_*) and below it (sub_*)
proc split_of {driver} {
  global split_cache
  set key [get_full_name $driver]
  if {[info exists split_cache($key)]} { return $split_cache($key) }
  set cell [get_cells -of_objects $driver]
  set part [part_of $cell]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {$part eq "gate"} { set inputs [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] }
  set input [lindex $inputs 0]
  set above [list gates 0 last 0.0]
  set t_in 0.0
  if {$input ne ""} {
    set t_in [get_property $input arrival_max_rise]
    set net [get_nets -of_objects $input]
    set up [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$up ne ""} { set above [split_of $up] }
  }
  set t_out [get_property $driver arrival_max_rise]
  set result $above
  set level [dict get $above gates]
  set tag [expr {$level == 0 ? "up_$part" : "sub_$part"}]
  if {$part eq "gate"} { set tag gate; dict incr result gates; dict set result gate [get_full_name $cell]; dict set result gate_out $t_out }
  dict incr result n_$tag
  dict set result t_$tag [expr {[dict exists $result t_$tag] ? [dict get $result t_$tag] : 0.0}]
  dict set result t_$tag [expr {[dict get $result t_$tag] + $t_out - [dict get $above last]}]
  dict set result last $t_out
  set split_cache($key) $result
  return $result
}

set sums {}
set nreg 0
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match "*sdfrbpq*" $ref] && ![string match "*dfrbp*" $ref]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} continue
  set s [split_of $driver]
  incr nreg
  dict for {k v} $s {
    if {$k in {last gate gate_out}} continue
    dict set sums $k [expr {([dict exists $sums $k] ? [dict get $sums $k] : 0.0) + $v}]
  }
  set arrival [get_property $pin arrival_max_rise]
  dict set sums t_wire [expr {([dict exists $sums t_wire] ? [dict get $sums t_wire] : 0.0) + $arrival - [dict get $s last]}]
  set gate [expr {[dict exists $s gate] ? [dict get $s gate] : "none"}]
  set up_delay [expr {[dict exists $s n_up_delay] ? [dict get $s n_up_delay] : 0}]
  if {![info exists by_gate($gate)]} { set by_gate($gate) [list 0 -1.0 $up_delay [expr {[dict exists $s gate_out] ? [dict get $s gate_out] : 0.0}]] }
  lassign $by_gate($gate) count worst
  lset by_gate($gate) 0 [incr count]
  lset by_gate($gate) 1 [expr {max($worst, $arrival)}]
}
set line "SPLIT mean over $nreg regs:"
foreach k [lsort [dict keys $sums]] { append line [format " %s %.2f" $k [expr {[dict get $sums $k]/$nreg}]] }
puts $line

# Deepest gated sub-trees: gate, registers, worst register arrival, delay cells above, gate output arrival
set rows {}
foreach gate [array names by_gate] {
  lassign $by_gate($gate) count worst up_delay gate_out
  lappend rows [list $gate $count $worst $up_delay $gate_out [expr {$worst - $gate_out}]]
}
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 14] {
  puts [format "GATE %-50s regs %4d worst %.3f up_delay %2d gclk %.3f below %.3f" {*}$row]
}
foreach pin [get_pins u_tile_*/clk] {
  set s [split_of [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  puts "TILE_SPLIT [get_full_name $pin] $s"
}

# Sample paths
if {[info exists ::env(TRACE)] && $::env(TRACE)} {
  report_checks -to [get_pins {u_config.event_count[15]$_DFF_PN0_/D}] -format full_clock_expanded -digits 3
  report_checks -to [get_pins {u_ingest.p6_arm_projection[0][2]$_DFF_P_/D}] -format full_clock_expanded -digits 3
}

report_worst_slack -max
report_worst_slack -min

# Power at the SDC's default activities; the clock group is the tree
if {[info exists ::env(POWER)] && $::env(POWER)} { report_power }

# Slew and load repair as in clock.tcl, for a fair look at setup
if {[info exists ::env(REPAIR)] && $::env(REPAIR)} {
  repair_design
  report_worst_slack -max
  report_worst_slack -min
}
