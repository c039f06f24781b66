name,figure,value
fbc_chip,bench_capture_cycles_per_block,1024
fbc_chip,bench_engine_block_cycles,1984
fbc_chip,bench_peak_from_ns,38171
fbc_chip,bench_peak_to_ns,120091
fbc_chip,cell_area_um2,2.38039e+06
fbc_chip,core_area_um2,4.87738e+06
fbc_chip,die_area_um2,8.5264e+06
fbc_chip,excepted_endpoints,75852
fbc_chip,exceptions,19
fbc_chip,hold_slack_ns,0.068219
fbc_chip,max_delays_ns,7.5
fbc_chip,multicycles,3
fbc_chip,period_ns,7.5
fbc_chip,power_mw,156.662
fbc_chip,setup_slack_ns,0.026006
fbc_chip,synth_cells,107406
fbc_chip,timed_endpoints,195188
fbc_chip,wire_length_um,8.75477e+06
