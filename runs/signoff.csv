name,figure,value
csirx,bench_cycles,13651
csirx,bench_pixels_per_cycle,8
csirx,cell_area_um2,3117.38
csirx,core_area_um2,41015.3
csirx,die_area_um2,41990.4
csirx,die_aspect,2.5
csirx,excepted_endpoints,1844
csirx,exceptions,8
csirx,hold_slack_ns,0.002256
csirx,max_delays_ns,1.176
csirx,period_ns,1.176
csirx,power_mw,90.2911
csirx,setup_slack_ns,0.123382
csirx,synth_cells,18444
csirx,timed_endpoints,19278
csirx,wire_length_um,126544
csirx_slice,bench_cycles,13651
csirx_slice,bench_pixels_per_cycle,8
csirx_slice,cell_area_um2,1637.48
csirx_slice,core_area_um2,7163.26
csirx_slice,die_area_um2,7347.4
csirx_slice,excepted_endpoints,0
csirx_slice,exceptions,1
csirx_slice,hold_slack_ns,0.0028
csirx_slice,period_ns,1.176
csirx_slice,power_mw,21.1738
csirx_slice,setup_slack_ns,0.129857
csirx_slice,synth_cells,11699
csirx_slice,timed_endpoints,8250
csirx_slice,wire_length_um,70798.8
