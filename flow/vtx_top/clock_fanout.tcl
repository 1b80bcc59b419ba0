# ============================================================================
# clock_fanout.tcl   Clock buffers over the fanout limit, split by cloning
# ============================================================================
# On small gated branches the tree step leaves the first buffer below a
# clock gate driving every leaf buffer of the branch (up to 35 loads, dummy
# loads included), since none of the branch's segments is as long as the
# distance between buffers. The library's fanout limit is 8. Each such
# buffer gets copies of its own cell on the same input net, each copy
# taking a group of at most eight of the loads, grouped by halving the
# loads' bounding box along its longer side. The number of buffer levels
# does not change, so the branch's sinks keep their place in the balance;
# the input net gains one load a copy. A buffer whose input net would then
# exceed the limit is reported and left.
#
# The same split serves clock nets whose loads lie far apart: a buf_8 whose
# eight loads spread over several hundred microns gave its sinks up to
# 868 ps of slew at typ (run top_signoff_d), against 150 ps. Each
# buffer-driven net whose loads span more than a given half perimeter
# (wide), or, once routed wires are timed, with a clock pin over a given
# slew (slow_sinks), is split until each group's bounding box has a half
# perimeter of at most a given span.

namespace eval clock_fanout {
  variable limit 8
  variable serial 0
}

# Loads of a net, as iterms, with their locations
proc clock_fanout::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Half perimeter of the loads' bounding box, in database units
proc clock_fanout::span {loads} {
  set xs [lmap l $loads { lindex $l 1 }]
  set ys [lmap l $loads { lindex $l 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Halve a list of {iterm x y} along the longer side until no part has more
# than the limit, nor a half perimeter above max_dbu
proc clock_fanout::groups {loads max_dbu} {
  variable limit
  lassign [span $loads] dx dy
  if { [llength $loads] <= 1 || ([llength $loads] <= $limit && $dx + $dy <= $max_dbu) } {
    return [list $loads]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  # Parts of equal size where possible, as multiples of the limit
  set parts [expr {([llength $loads] + $limit - 1) / $limit}]
  set first [expr {(($parts + 1) / 2) * $limit}]
  if { $first >= [llength $loads] } {
    set first [expr {[llength $loads] / 2}]
  }
  return [concat [groups [lrange $sorted 0 [expr {$first - 1}]] $max_dbu] \
                 [groups [lrange $sorted $first end] $max_dbu]]
}

# Buffers on clock nets whose output drives more than the limit
proc clock_fanout::over_limit {} {
  variable limit
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set master [[$driver getInst] getMaster]
    if { ![string match "sg13g2_buf_*" [$master getName]] } { continue }
    if { [llength [loads $net]] > $limit } {
      lappend found $driver
    }
  }
  return $found
}

# Buffers on clock nets whose loads span a half perimeter above span_um
proc clock_fanout::wide {span_um} {
  set block [ord::get_db_block]
  set max_dbu [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    if { ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } { continue }
    set loads [loads $net]
    if { [llength $loads] < 2 } { continue }
    lassign [span $loads] dx dy
    if { $dx + $dy > $max_dbu } {
      lappend found $driver
    }
  }
  return $found
}

# Buffers driving a clock pin whose slew, as timed, is above a limit (ns)
proc clock_fanout::slow_sinks {max_slew} {
  set found {}
  foreach pin [get_pins -hierarchical */*CLK] {
    if { [get_property $pin direction] ne "input" } { continue }
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $max_slew } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    if { ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } { continue }
    dict set found [$net getName] $driver
  }
  return [dict values $found]
}

# Split each given buffer into groups of at most the limit whose half
# perimeter is at most span_um; returns the names of the new buffers
proc clock_fanout::split {drivers span_um} {
  variable limit
  variable serial
  set block [ord::get_db_block]
  set max_dbu [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set made {}
  foreach driver $drivers {
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [$inst getMaster]
    set out    [$driver getNet]
    set in     {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set in [$iterm getNet]
        set in_term [[$iterm getMTerm] getName]
      }
    }
    if { $in eq {} } { continue }
    set groups [groups [loads $out] $max_dbu]
    set added [expr {[llength $groups] - 1}]
    set in_loads [llength [loads $in]]
    if { $in_loads + $added > $limit } {
      # As many groups as the input net can take, in slices along the
      # longer side of the loads' box, if that is two or more
      set most [expr {$limit - $in_loads + 1}]
      set out_loads [loads $out]
      if { $most < 2 || [llength $out_loads] > $most * $limit } {
        puts "clock_fanout: $name left: its input net [$in getName] would drive [expr {$in_loads + $added}]"
        continue
      }
      lassign [span $out_loads] dx dy
      set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $out_loads]
      set size [expr {([llength $sorted] + $most - 1) / $most}]
      set groups {}
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
      }
      puts "clock_fanout: $name in [llength $groups] slices: its input net [$in getName] takes no more"
    }
    set out_term [[$driver getMTerm] getName]
    set count 0
    # The first group stays on the buffer, which moves to its centre
    foreach group $groups {
      set xs [lmap l $group { lindex $l 1 }]
      set ys [lmap l $group { lindex $l 2 }]
      set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      if { $count == 0 } {
        $inst setLocation $x $y
        incr count
        continue
      }
      # Names go on from the highest that the database holds, since an
      # earlier stage's splits are in it
      incr serial
      while { [$block findInst "clock_split_$serial"] ne "NULL"
              || [$block findNet "clock_split_net_$serial"] ne "NULL" } {
        incr serial
      }
      set copy_name "clock_split_$serial"
      set copy [odb::dbInst_create $block $master $copy_name]
      set copy_net [odb::dbNet_create $block "clock_split_net_$serial"]
      $copy_net setSigType CLOCK
      [$copy findITerm $in_term] connect $in
      [$copy findITerm $out_term] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend made $copy_name
      incr count
    }
    puts "clock_fanout: $name split into [llength $groups] buffers"
  }
  return $made
}

# ============================================================================
# Relays on far clock loads
# ============================================================================
# A split copy stands at its group's centre, so the wire to it runs on its
# input net: on the tree of top_cts_p a buf_8 drove a split copy 1.66 mm
# away, at 1.35 ns of slew, and the 230 registers of the road builder's
# g_centre[3] branch behind it came 0.49 ns after the balance target. Each
# clock net whose loads lie more than a given Manhattan distance from its
# driver gets relay buffers: the far loads are grouped as in a split, and
# each group is driven by a new buffer placed that distance from the
# driver along the line to the group's centre, stepped back toward the
# driver while it would stand on a macro. The new nets are treated alike,
# so a load that is several distances away gets a chain of relays. A net
# that would then exceed the fanout limit is reported and left. Clock pins
# of tiles and SRAMs are not moved.

# Bounding boxes of the placed macros and tiles, in database units
proc clock_fanout::macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc clock_fanout::on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { return 1 }
  }
  return 0
}

proc clock_fanout::relay {max_um master_name} {
  variable limit
  variable serial
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 990 "clock_fanout: no master $master_name"
  }
  set in_term  {}
  set out_term {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } { continue }
    if { [$mterm getIoType] eq "INPUT" }  { set in_term  [$mterm getName] }
    if { [$mterm getIoType] eq "OUTPUT" } { set out_term [$mterm getName] }
  }
  set max_dbu [expr {int($max_um * [$block getDbUnitsPerMicron])}]
  set boxes [macro_boxes]
  set queue {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } { lappend queue $net }
  }
  set made {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    lassign [$driver getAvgXY] ok dx dy
    if { !$ok } { continue }
    set loads [loads $net]
    set far {}
    foreach load $loads {
      lassign $load iterm x y
      # Tiles' and SRAMs' clock pins keep their feeds
      if { [[[$iterm getInst] getMaster] isBlock] } { continue }
      if { abs($x - $dx) + abs($y - $dy) > $max_dbu } { lappend far $load }
    }
    if { ![llength $far] } { continue }
    set groups [groups $far [expr {$max_dbu / 2}]]
    set after [expr {[llength $loads] - [llength $far] + [llength $groups]}]
    if { $after > $limit } {
      puts "clock_fanout: [$net getName] left: relays would give it $after loads"
      continue
    }
    foreach group $groups {
      set xs [lmap l $group { lindex $l 1 }]
      set ys [lmap l $group { lindex $l 2 }]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set d  [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set f  [expr {$d > $max_dbu ? double($max_dbu) / $d : 1.0}]
      # Stepped back toward the driver while on a macro
      while { 1 } {
        set x [expr {int($dx + ($cx - $dx) * $f)}]
        set y [expr {int($dy + ($cy - $dy) * $f)}]
        if { $f <= 0.05 || ![on_macro $x $y $boxes] } { break }
        set f [expr {$f - 0.05}]
      }
      incr serial
      while { [$block findInst "clock_relay_$serial"] ne "NULL"
              || [$block findNet "clock_relay_net_$serial"] ne "NULL" } {
        incr serial
      }
      set relay [odb::dbInst_create $block $master "clock_relay_$serial"]
      set relay_net [odb::dbNet_create $block "clock_relay_net_$serial"]
      $relay_net setSigType CLOCK
      [$relay findITerm $in_term] connect $net
      [$relay findITerm $out_term] connect $relay_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $relay_net
      }
      $relay setLocation $x $y
      $relay setPlacementStatus PLACED
      lappend made "clock_relay_$serial"
      lappend queue $relay_net
    }
  }
  return $made
}
