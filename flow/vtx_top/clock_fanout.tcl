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
