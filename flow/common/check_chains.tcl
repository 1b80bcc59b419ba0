# ============================================================================
# check_chains.tcl   Scan chain trace from scan_in to scan_out
# ============================================================================
# openroad -exit check_chains.tcl with CHAIN_ODB and SCAN_CHAINS set. Each
# chain is followed from scan_in[k] through buffers and scan flops to
# scan_out[k]. It fails on a fork, a dead end or a flop in no chain.

foreach variable {CHAIN_ODB SCAN_CHAINS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "CHAINS FAIL: $variable is not set"
    exit 1
  }
}
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

# Scan data pins and scan outputs behind a net, through buffers
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst getFirstOutput] getNet]]
    }
  }
  return $loads
}

set failures 0
set chained  {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end    ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      set end "a fork into [llength $flops] flops"
    } elseif {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      if {[dict exists $chained [$flop getName]]} {
        set end "a loop at [$flop getName]"
      } else {
        dict set chained [$flop getName] $chain
        incr length
        set net [[$flop findITerm Q] getNet]
      }
    } elseif {[llength $ports] == 1} {
      set end [lindex $ports 0 1]
    } else {
      set end "a dead end"
    }
  }
  puts "chain $chain: $length flops, ends at $end"
  if {$end ne "scan_out\[$chain\]"} { incr failures }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
puts "[dict size $chained] flops in chains, $unchained in none"
if {$failures || $unchained} {
  puts "CHAINS FAIL"
  exit 1
}
puts "CHAINS PASS"
