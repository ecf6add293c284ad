name,figure,value
csirx,bench_cycles,13651
csirx,bench_pixels_per_cycle,8
csirx,cell_area_um2,2563.62
csirx,core_area_um2,36642.6
csirx,die_area_um2,37564.6
csirx,die_aspect,2.5
csirx,excepted_endpoints,1586
csirx,exceptions,8
csirx,hold_slack_ns,-0.006738
csirx,max_delays_ns,1.176
csirx,period_ns,1.176
csirx,power_mw,86.776
csirx,setup_slack_ns,0.093469
csirx,synth_cells,13387
csirx,timed_endpoints,17549
csirx,wire_length_um,104298
csirx_slice,bench_cycles,13651
csirx_slice,bench_pixels_per_cycle,8
csirx_slice,cell_area_um2,1145.74
csirx_slice,core_area_um2,6300.89
csirx_slice,die_area_um2,6473.52
csirx_slice,excepted_endpoints,0
csirx_slice,exceptions,1
csirx_slice,hold_slack_ns,0.004643
csirx_slice,period_ns,1.176
csirx_slice,power_mw,20.5856
csirx_slice,setup_slack_ns,0.050946
csirx_slice,synth_cells,6497
csirx_slice,timed_endpoints,7558
csirx_slice,wire_length_um,40459.2
