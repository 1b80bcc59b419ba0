run,block,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,note
tile_first_place,vtx_tile,place,-0.521,-98.888,0.087,0,,495612,"flow SDC at slow, ideal clocks; func +0.715; scan_en tree failed at the 4.38 ns budget"
tile_scan_budget,vtx_tile,place,0.381,0.000,0.087,0,,488723,"scan_en and test_mode relaxed in the flow SDC; func equal; later RTL (3,518 flops)"
