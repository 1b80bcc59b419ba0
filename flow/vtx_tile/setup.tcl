# ============================================================================
# setup.tcl   Fit tile analysis session: corners and modes
# ============================================================================

set block_name   vtx_tile
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set block_modes {
  func   constraints/vtx_tile_func.sdc
  shift  constraints/vtx_tile_shift.sdc
  flow   constraints/vtx_tile_flow.sdc
}

set block_corners {
  slow   sg13g2_stdcell_slow_1p08V_125C.lib
  fast   sg13g2_stdcell_fast_1p32V_m40C.lib
}

define_corners {*}[dict keys $block_corners]
foreach {corner liberty} $block_corners {
  read_liberty -corner $corner $platform_dir/lib/$liberty
}
