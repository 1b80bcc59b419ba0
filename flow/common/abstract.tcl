# ============================================================================
# abstract.tcl   Hardened block's LEF and one-corner Liberty view
# ============================================================================
# openroad -exit abstract.tcl with ABSTRACT_BLOCK, ABSTRACT_ODB, ABSTRACT_CORNER
# (slow, fast or typ) and ABSTRACT_OUT set, and ABSTRACT_SPEF for a routed
# database. One corner per session: with
# several corners loaded, the fast view takes the slow clock-to-output.
#
# With ABSTRACT_MARGINS=1 the view is written at the top's margins as well,
# as <block>_<corner>_margins.lib: its parasitics are read with the
# capacitance scale that the sign-off tool gives the corner (1.12 at slow,
# 1.00 at typ, 0.88 at fast), and its clock pin sees ABSTRACT_CLOCK_SLEW ns
# of transition, the most that the top is to deliver there. The plain view
# has neither, and gave 0.569 ns of hold constraint at the tile's worst
# input at fast where flat timing asked 0.682 ns (run top_view_probe).
# write_timing_model leaves set_timing_derate out, so the 5% derate on the
# tile's own tree (+0.054 ns there) is not in either view.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set block        $::env(ABSTRACT_BLOCK)
set corner       $::env(ABSTRACT_CORNER)
set out          $::env(ABSTRACT_OUT)

set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
}
read_liberty $platform_dir/lib/[dict get $libraries $corner]
read_db $::env(ABSTRACT_ODB)
source $platform_dir/setRC.tcl

# Clock only: a driving cell on the clock port would be counted into every
# arc of the view, and the top's own constraints give the real budgets.
create_clock -name clk -period 7.30 [get_ports clk]
set_propagated_clock [all_clocks]

set margins [expr {[info exists ::env(ABSTRACT_MARGINS)] && $::env(ABSTRACT_MARGINS) eq "1"}]
if { $margins } {
  set_input_transition $::env(ABSTRACT_CLOCK_SLEW) [get_ports clk]
}

# A routed block is read with its extracted parasitics (ABSTRACT_SPEF), an
# earlier stage with placement estimates.
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  set spef $::env(ABSTRACT_SPEF)
  if { $margins } {
    set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1 } {
      puts "Error: abstract: no *C_UNIT 1 PF line in $spef"
      exit 1
    }
    set spef $out/.${block}_${corner}_margins.spef
    set stream [open $spef w]
    puts -nonewline $stream $text
    close $stream
  }
  read_spef $spef
  if { $margins } {
    file delete $spef
  }
} else {
  estimate_parasitics -placement
}

if { $margins } {
  write_timing_model -library_name ${block}_${corner}_margins -cell_name $block \
    $out/${block}_${corner}_margins.lib
} else {
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
  }
  write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
}
