# ============================================================================
# gate_clone.tcl   Clock gates split by the location of their sinks
# ============================================================================

set gate_master sg13g2_slgcp_1
set clone_span [expr {[info exists ::env(CLONE_SPAN)] ? $::env(CLONE_SPAN) : 400.0}]
set clone_sinks [expr {[info exists ::env(CLONE_SINKS)] ? $::env(CLONE_SINKS) : 64}]
set clone_min_span [expr {[info exists ::env(CLONE_MIN_SPAN)] ? $::env(CLONE_MIN_SPAN) : 0.0}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $gate_master]

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {loads} {
  set xs {}
  set ys {}
  foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a group at the median of its longer side until it is small enough
proc split_group {loads max_span max_count} {
  set xs {}
  set ys {}
  foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($dx + $dy <= $max_span && [llength $loads] <= $max_count) || [llength $loads] < 2} { return [list $loads] }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_count] \
                 [split_group [lrange $sorted $half end] $max_span $max_count]]
}

proc centroid {group} {
  set sx 0
  set sy 0
  foreach load $group { incr sx [lindex $load 1]; incr sy [lindex $load 2] }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} { lappend gates $inst }
}

set added 0
set split_gates 0
set enable_fanout 0
foreach gate $gates {
  set out [$gate findITerm GCLK]
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [concat [list $iterm] [center_of $iterm]]
  }
  if {[llength $loads] < 2} continue
  if {[span_of $loads] < $clone_min_span * $dbu} continue
  set groups [split_group $loads [expr {$clone_span * $dbu}] $clone_sinks]
  if {[llength $groups] < 2} continue
  incr split_gates

  # First group stays on the original gate, which moves to its centroid
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set serial 0
  foreach group [lrange $groups 1 end] {
    incr serial
    set name "[$gate getName]_clone_$serial"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
      set source_net [[$gate findITerm $pin] getNet]
      if {$source_net ne "NULL"} { [$clone findITerm $pin] connect $source_net }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone_$serial"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
  }
  puts [format "CLONE %s sinks %d span %.0f um into %d" [$gate getName] [llength $loads] [expr {double([span_of $loads]) / $dbu}] [llength $groups]]
  set enable_net [[$gate findITerm GATE] getNet]
  if {$enable_net ne "NULL"} { set enable_fanout [expr {max($enable_fanout, [llength [$enable_net getITerms]] - 1)}] }
}
puts "CLONE span $clone_span um sinks $clone_sinks over $clone_min_span um: $split_gates gates split, $added clones, enable fanout max $enable_fanout"

detailed_placement -max_displacement {1000 200}
