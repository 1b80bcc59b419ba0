# ============================================================================
# setup.tcl   Top-level analysis session: corners and modes
# ============================================================================

set block_name   vtx_top
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set tile_dir     build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base
if { [info exists ::env(TILE_DIR)] && $::env(TILE_DIR) ne "" } {
  set tile_dir $::env(TILE_DIR)
}

set block_modes {
  func   constraints/vtx_top_func.sdc
  shift  constraints/vtx_top_shift.sdc
  flow   constraints/vtx_top_flow.sdc
}

set sram_names {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set block_corners [dict create \
  slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               [lmap name $sram_names { string cat $sram_dir/ $name _slow_1p08V_125C.lib }] \
               $tile_dir/vtx_tile_slow.lib] \
  fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               [lmap name $sram_names { string cat $sram_dir/ $name _fast_1p32V_m55C.lib }] \
               $tile_dir/vtx_tile_fast.lib]]

define_corners {*}[dict keys $block_corners]
dict for {corner libraries} $block_corners {
  foreach liberty $libraries {
    read_liberty -corner $corner $liberty
  }
}
