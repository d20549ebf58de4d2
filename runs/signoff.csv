name,figure,value
psc_quadrant,bench_sweep_cycles,512
psc_quadrant,bench_virus_end_ns,22332
psc_quadrant,bench_virus_start_ns,288
psc_quadrant,cell_area_um2,6856.38
psc_quadrant,core_area_um2,19289.3
psc_quadrant,die_area_um2,19411.8
psc_quadrant,excepted_endpoints,0
psc_quadrant,exceptions,4
psc_quadrant,hold_slack_ns,0.005044
psc_quadrant,period_ns,0.889
psc_quadrant,power_mw,31.0384
psc_quadrant,setup_slack_ns,0.005816
psc_quadrant,synth_cells,45896
psc_quadrant,timed_endpoints,31628
psc_quadrant,wire_length_um,302760
ravine_psc,bench_bank01_updates_per_kcycle,1008
ravine_psc,bench_bound_overruns,0
ravine_psc,bench_bound_pass_cycles,3789
ravine_psc,bench_sweep_cycles,512
ravine_psc,bench_updates_per_kcycle,2000
ravine_psc,bench_virus_end_ns,81247
ravine_psc,bench_virus_start_ns,59232
ravine_psc,cell_area_um2,4787.28
ravine_psc,core_area_um2,122303
ravine_psc,die_area_um2,122491
ravine_psc,excepted_endpoints,1758
ravine_psc,exceptions,10
ravine_psc,hold_slack_ns,0.00224
ravine_psc,max_delays_ns,10.889
ravine_psc,period_ns,0.889
ravine_psc,power_mw,151.862
ravine_psc,setup_slack_ns,0.00272
ravine_psc,synth_cells,21309
ravine_psc,timed_endpoints,22245
ravine_psc,wire_length_um,269777
