name,figure,value
puffbird_cpe,bench_cycles,23555
puffbird_cpe,bench_ingress_bytes_per_cycle,32
puffbird_cpe,bench_pair_capsules_per_cycle,1
puffbird_cpe,cell_area_um2,24951.5
puffbird_cpe,core_area_um2,81883.1
puffbird_cpe,die_area_um2,83141.5
puffbird_cpe,excepted_endpoints,2082
puffbird_cpe,exceptions,22
puffbird_cpe,hold_slack_ns,0.007488
puffbird_cpe,max_delays_ns,0.64
puffbird_cpe,period_ns,0.64
puffbird_cpe,power_mw,227.721
puffbird_cpe,setup_slack_ns,-0.021619
puffbird_cpe,synth_cells,127077
puffbird_cpe,timed_endpoints,200047
puffbird_cpe,wire_length_um,2.08703e+06
