name,figure,value
psc_quadrant,bench_bank01_updates_per_kcycle,1009
psc_quadrant,bench_sweep_cycles,512
psc_quadrant,bench_updates_per_kcycle,2000
psc_quadrant,bench_virus_end_ns,81180
psc_quadrant,bench_virus_start_ns,59165
psc_quadrant,cell_area_um2,6935.41
psc_quadrant,core_area_um2,19289.3
psc_quadrant,die_area_um2,19411.8
psc_quadrant,excepted_endpoints,0
psc_quadrant,exceptions,4
psc_quadrant,hold_slack_ns,0.005421
psc_quadrant,period_ns,0.889
psc_quadrant,power_mw,38.9485
psc_quadrant,setup_slack_ns,0.00364
psc_quadrant,synth_cells,46207
psc_quadrant,timed_endpoints,31550
psc_quadrant,wire_length_um,305632
