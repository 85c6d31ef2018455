name,figure,value
psc_chip,bench_wedge_cycles,2341
psc_chip,cell_area_um2,1.92659e+06
psc_chip,core_area_um2,9.51402e+06
psc_chip,die_area_um2,1.54543e+07
psc_chip,excepted_endpoints,2583
psc_chip,exceptions,19
psc_chip,hold_slack_ns,0.078458
psc_chip,max_delays_ns,11.1
psc_chip,multicycles,3
psc_chip,period_ns,11.111
psc_chip,power_mw,100.489
psc_chip,setup_slack_ns,0.217512
psc_chip,synth_cells,74254
psc_chip,timed_endpoints,54742
psc_chip,wire_length_um,9.21887e+06
