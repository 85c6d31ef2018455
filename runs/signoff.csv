name,figure,value
psc_chip,bench_wedge_cycles,3077
psc_chip,cell_area_um2,1.92529e+06
psc_chip,core_area_um2,9.51402e+06
psc_chip,die_area_um2,1.54543e+07
psc_chip,excepted_endpoints,2583
psc_chip,exceptions,18
psc_chip,hold_slack_ns,0.076841
psc_chip,max_delays_ns,11.1
psc_chip,multicycles,3
psc_chip,period_ns,11.111
psc_chip,power_mw,105.488
psc_chip,setup_slack_ns,0.429501
psc_chip,synth_cells,74254
psc_chip,timed_endpoints,67550
psc_chip,wire_length_um,9.23065e+06
