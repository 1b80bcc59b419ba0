# ============================================================================
# abstract.tcl   Hardened block's LEF and one-corner Liberty view
# ============================================================================
# openroad -exit abstract.tcl with ABSTRACT_BLOCK, ABSTRACT_ODB, ABSTRACT_CORNER
# (slow, fast or typ) and ABSTRACT_OUT set, and ABSTRACT_SPEF for a routed
# database. One corner per session: with
# several corners loaded, the fast view takes the slow clock-to-output.
#
# With ABSTRACT_MARGINS=1 the view is written at the top's margins as well,
# as <block>_<corner>_margins.lib: the 5% derate of the top's constraints on
# the block's own cells and nets, and ABSTRACT_CLOCK_SLEW ns of transition
# at its clock pin, the most that the top is to deliver there. The plain
# view has neither, and gave 0.569 ns of hold constraint at the tile's
# worst input at fast where flat timing asked 0.682 ns (run top_view_probe).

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
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -late  1.05 -net_delay
  set_input_transition $::env(ABSTRACT_CLOCK_SLEW) [get_ports clk]
}

# A routed block is read with its extracted parasitics (ABSTRACT_SPEF), an
# earlier stage with placement estimates.
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  read_spef $::env(ABSTRACT_SPEF)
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
