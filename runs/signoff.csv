name,figure,value
csirx,bench_cycles,13651
csirx,bench_pixels_per_cycle,8
csirx,cell_area_um2,2516.03
csirx,core_area_um2,35991.8
csirx,die_area_um2,36905.6
csirx,die_aspect,2.5
csirx,excepted_endpoints,1550
csirx,exceptions,8
csirx,hold_slack_ns,0.002862
csirx,max_delays_ns,1.176
csirx,period_ns,1.176
csirx,power_mw,86.3509
csirx,setup_slack_ns,0.168218
csirx,synth_cells,13162
csirx,timed_endpoints,17438
csirx,wire_length_um,102150
csirx_slice,bench_cycles,13651
csirx_slice,bench_pixels_per_cycle,8
csirx_slice,cell_area_um2,1072.96
csirx_slice,core_area_um2,6201.6
csirx_slice,die_area_um2,6372.92
csirx_slice,excepted_endpoints,0
csirx_slice,exceptions,1
csirx_slice,hold_slack_ns,0.004722
csirx_slice,period_ns,1.176
csirx_slice,power_mw,20.4976
csirx_slice,setup_slack_ns,0.041409
csirx_slice,synth_cells,6219
csirx_slice,timed_endpoints,6965
csirx_slice,wire_length_um,40922.7
