# ============================================================================
# abstract.tcl   Hardened block's LEF and one-corner Liberty view
# ============================================================================
# openroad -exit abstract.tcl with ABSTRACT_BLOCK, ABSTRACT_ODB, ABSTRACT_CORNER
# (slow, fast or typ) and ABSTRACT_OUT set, and ABSTRACT_SPEF for a routed
# database. One corner per session: with
# several corners loaded, the fast view takes the slow clock-to-output.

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

# A routed block is read with its extracted parasitics (ABSTRACT_SPEF), an
# earlier stage with placement estimates.
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
