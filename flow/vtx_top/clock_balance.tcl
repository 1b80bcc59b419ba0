# ============================================================================
# clock_balance.tcl   Clock arrivals balanced by delay at tree nodes
# ============================================================================
# The tree step balances its branches with its own delay model, and the
# branches behind the 329 clock gates then reach their registers up to
# 0.9 ns apart on placement parasitics and 1.9 ns apart on global routes,
# which sets most of the top's setup and hold misses. This step times the
# built tree and adds delay where a branch comes early: walking the tree
# from its root, each node (buffer or clock gate) gets a delay cell in front
# of it when every sink below it reaches the target early by more than the
# tolerance, so the delay sits as high in the tree as it can. The target is
# a high percentile of the sink arrivals, so single late sinks don't pull
# the whole tree late. A tile's sink time is its clock pin plus the mean of
# its Liberty clock tree paths, so tiles are driven early by their own
# insertion delay. Lockup latches and antenna cells are not sinks.
#
# balance_clock_tree port target_quantile tolerance
#   port             clock port name
#   target_quantile  quantile of the sink times taken as target (0 to 1)
#   tolerance        ns by which a node may stay early

# Mean of a tile's clock tree paths in its Liberty, in ns
proc clock_tree_insertion {lib_file} {
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 980 "clock_balance: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Sink offsets of the hardened tiles, from the slow Liberty view in TILE_DIR
proc tile_clock_offsets {} {
  set lib $::env(TILE_DIR)/vtx_tile_slow.lib
  if {![file readable $lib]} {
    utl::error FLW 983 "clock_balance: no tile Liberty $lib"
  }
  return [dict create vtx_tile [clock_tree_insertion $lib]]
}

proc cb_is_repeater {master} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} $master]
}

proc cb_pin_time {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 981 "clock_balance: no clock arrival at $pin_name"
  }
  return $value
}

# Tree below a net: fills ::cb_children (node -> child nodes), ::cb_sinks
# (node -> sink pins with their offset), ::cb_input (node -> input pin)
proc cb_walk {node net offsets} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set name   [$inst getName]
    if {[string match "sg13g2_antenna*" $master] || [string match "sg13g2_dll*" $master]} {
      continue
    }
    if {[cb_is_repeater $master] || [string match "sg13g2_*lgcp*" $master]} {
      if {[string match "sg13g2_*lgcp*" $master] && $pin ne "CLK"} continue
      set out [expr {[string match "sg13g2_*lgcp*" $master] ? "GCLK" : [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]}]
      set out_net [[$inst findITerm $out] getNet]
      dict lappend ::cb_children $node $name
      dict set ::cb_input $name "$name/$pin"
      dict set ::cb_children $name {}
      dict set ::cb_sinks $name {}
      if {$out_net ne "NULL"} {
        cb_walk $name $out_net $offsets
      }
      continue
    }
    set offset 0.0
    if {[dict exists $offsets $master]} {
      set offset [dict get $offsets $master]
    }
    dict lappend ::cb_sinks $node [list "$name/$pin" $offset]
  }
}

# Latest sink time below each node, from the cached sink times
proc cb_latest {node} {
  set latest -1e9
  foreach sink [dict get $::cb_sinks $node] {
    set latest [expr {max($latest, [dict get $::cb_time [lindex $sink 0]] + [lindex $sink 1])}]
  }
  foreach child [dict get $::cb_children $node] {
    set latest [expr {max($latest, [cb_latest $child])}]
  }
  dict set ::cb_max $node $latest
  return $latest
}

proc cb_sink_times {} {
  set times {}
  dict for {node sinks} $::cb_sinks {
    foreach sink $sinks {
      lassign $sink pin offset
      set time [expr {[cb_pin_time $pin] + $offset}]
      dict set ::cb_time $pin [expr {$time - $offset}]
      lappend times $time
    }
  }
  return [lsort -real $times]
}

proc cb_summary {label times} {
  set n [llength $times]
  set sum 0.0
  foreach t $times { set sum [expr {$sum + $t}] }
  puts [format "clock_balance: %s: %d sinks, earliest %.3f, mean %.3f, 98%% %.3f, latest %.3f ns" \
    $label $n [lindex $times 0] [expr {$sum / $n}] \
    [lindex $times [expr {int(0.98 * ($n - 1))}]] [lindex $times end]]
}

# Delay cells by nominal delay, largest first, measured as they go in
set ::cb_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.09}

proc balance_clock_tree {port quantile tolerance offsets} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 982 "clock_balance: no net on port $port"
  }
  set ::cb_children [dict create root {}]
  set ::cb_sinks    [dict create root {}]
  set ::cb_input    [dict create]
  set ::cb_time     [dict create]
  set ::cb_max      [dict create]
  cb_walk root [$bterm getNet] $offsets

  set times [cb_sink_times]
  cb_summary "before" $times
  set target [lindex $times [expr {int($quantile * ([llength $times] - 1))}]]
  puts [format "clock_balance: target %.3f ns, tolerance %.3f ns" $target $tolerance]
  cb_latest root

  # Top-down: shift is the delay added above a node so far
  set inserted 0
  set queue [lmap child [dict get $::cb_children root] { list $child 0.0 }]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry node shift
    if {[dict get $::cb_max $node] < -1e8} continue
    set need [expr {$target - ([dict get $::cb_max $node] + $shift)}]
    if {$need > $tolerance} {
      set pin  [dict get $::cb_input $node]
      set net  [get_nets -of_objects [get_pins $pin]]
      set before [cb_pin_time $pin]
      set added 0.0
      foreach {cell nominal} $::cb_cells {
        while {$need - $added - $nominal > -$tolerance / 2.0} {
          incr inserted
          insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $pin] \
            -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
          set net [get_nets -of_objects [get_pins $pin]]
          set added [expr {[cb_pin_time $pin] - $before}]
        }
      }
      set shift [expr {$shift + $added}]
    }
    foreach child [dict get $::cb_children $node] {
      lappend queue [list $child $shift]
    }
  }
  puts "clock_balance: $inserted delay cells"

  set times [cb_sink_times]
  cb_summary "after" $times
  return $inserted
}
