name,figure,value
fbc_chip,bench_capture_cycles_per_block,1024
fbc_chip,bench_engine_block_cycles,1984
fbc_chip,bench_peak_from_ns,38171
fbc_chip,bench_peak_to_ns,120091
fbc_chip,cell_area_um2,2.37957e+06
fbc_chip,core_area_um2,4.87738e+06
fbc_chip,die_area_um2,8.5264e+06
fbc_chip,excepted_endpoints,75844
fbc_chip,exceptions,19
fbc_chip,hold_slack_ns,0.047965
fbc_chip,max_delays_ns,7.5
fbc_chip,multicycles,3
fbc_chip,period_ns,7.5
fbc_chip,power_mw,156.655
fbc_chip,setup_slack_ns,0.026584
fbc_chip,synth_cells,107178
fbc_chip,timed_endpoints,195168
fbc_chip,wire_length_um,8.74673e+06
