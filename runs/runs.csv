run,block,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,note
tile_first_place,vtx_tile,place,0.715,0.000,0.087,0,,495612,"func at slow, ideal clocks; the flow SDC read -0.521 (TNS -98.9) on the scan_en tree"
tile_scan_budget,vtx_tile,place,0.381,0.000,0.087,0,,488723,"func at slow, ideal clocks; scan_en and test_mode relaxed in the flow SDC; later RTL (3,518 flops)"
tile_cts,vtx_tile,cts,-0.477,-0.477,0.019,,,572926,"func at slow with the tree; only pair_in_valid to the tile clock gate enable fails; aspect 0.71"
tile_tall,vtx_tile,cts,-0.948,-0.948,0.023,0,,577917,"func at slow with the tree; aspect 1.2 for two tiles a column; only pair_in_valid to the tile clock gate enable fails"
tile_input_gate,vtx_tile,cts,-0.296,-0.296,0.031,0,,579374,"func at slow with the tree; input gate split off in the RTL; only rst_n to the tile clock gate enable fails"
tile_square,vtx_tile,cts,0.585,0.000,0.010,,,577984,"func at slow with the tree; aspect 1.05; reset pin out of the tile gate enable"
