# ============================================================================
# buffer_chains.tcl   Removal of the repair's chains of single-load buffers
# ============================================================================
# Timing repair can string dozens of rebuffer cells, each driving only the
# next, along one side path: on the clock-gated RTL the tree stage's worst
# setup path (-1.094 ns, the collector's engine flag into the divider
# operand) ran through about fifty sg13g2_buf_1. Such a chain is taken out
# before the tree stage's own slew and timing repair, which buffers the
# nets again as their loads need.

namespace eval buffer_chains {
  # The repair buffer that is the only load of an instance's output, or
  # an empty string
  proc next_in_chain {inst} {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } { return "" }
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } { lappend loads $load }
      }
      if { [llength $loads] != 1 } { return "" }
      set next [[lindex $loads 0] getInst]
      if { [is_repair_buffer $next] } { return $next }
      return ""
    }
    return ""
  }

  proc is_repair_buffer {inst} {
    return [expr {[string match "rebuffer*" [$inst getName]]
                  && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]}]
  }

  # Names of the buffers in chains of at least min_length repair buffers
  proc find {min_length} {
    set block [ord::get_db_block]
    set successor {}
    set has_predecessor {}
    foreach inst [$block getInsts] {
      if { ![is_repair_buffer $inst] } { continue }
      set next [next_in_chain $inst]
      if { $next ne "" } {
        dict set successor [$inst getName] $next
        dict set has_predecessor [$next getName] 1
      }
    }
    set names {}
    set chains 0
    set longest 0
    dict for {head next} $successor {
      if { [dict exists $has_predecessor $head] } { continue }
      set chain [list $head]
      while { $next ne "" } {
        set name [$next getName]
        lappend chain $name
        set next [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
      }
      if { [llength $chain] >= $min_length } {
        incr chains
        set longest [expr {max($longest, [llength $chain])}]
        lappend names {*}$chain
      }
    }
    puts "buffer_chains: $chains chains of $min_length or more repair buffers, [llength $names] buffers, longest $longest"
    return $names
  }

  proc remove {min_length} {
    set names [find $min_length]
    # remove_buffers with no argument, or with an argument that names no
    # instance, strips every buffer, the clock tree too: it is given the
    # instance names one by one, each checked to exist
    if { [llength $names] == 0 } { return 0 }
    set block [ord::get_db_block]
    foreach name $names {
      if { [$block findInst $name] eq "NULL" } {
        utl::error FLW 991 "buffer_chains: no instance $name"
      }
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if { $removed > [llength $names] } {
      utl::error FLW 992 "buffer_chains: [llength $names] buffers named, $removed removed"
    }
    if { $removed < [llength $names] } {
      puts "buffer_chains: [llength $names] buffers named, $removed removed"
    }
    return $removed
  }
}
