name,figure,value
vtx_tile,bench_tile_latency,16
vtx_tile,cell_area_um2,585795
vtx_tile,core_area_um2,867133
vtx_tile,die_area_um2,907434
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,4
vtx_tile,hold_slack_ns,0.045948
vtx_tile,period_ns,7.3
vtx_tile,power_mw,72.6463
vtx_tile,setup_slack_ns,0.456746
vtx_tile,synth_cells,33448
vtx_tile,timed_endpoints,14322
vtx_tile,wire_length_um,1.16727e+06
