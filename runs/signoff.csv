name,figure,value
attn_tile,bench_boundary_cycles,264
attn_tile,bench_chunk_cycles,256
attn_tile,bench_steady_from_ns,1505
attn_tile,bench_steady_to_ns,2959
attn_tile,cell_area_um2,3665.06
attn_tile,core_area_um2,5583.79
attn_tile,die_area_um2,5751.05
attn_tile,excepted_endpoints,0
attn_tile,exceptions,4
attn_tile,hold_slack_ns,0.009021
attn_tile,period_ns,0.941
attn_tile,power_mw,10.6463
attn_tile,setup_slack_ns,0.012447
attn_tile,synth_cells,22892
attn_tile,timed_endpoints,14814
attn_tile,wire_length_um,189615
