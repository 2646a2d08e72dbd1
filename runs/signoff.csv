name,figure,value
puffbird_cpe,bench_cycles,23592
puffbird_cpe,bench_ingress_bytes_per_cycle,32
puffbird_cpe,bench_pair_capsules_per_cycle,1
puffbird_cpe,cell_area_um2,19186.2
puffbird_cpe,core_area_um2,82589.9
puffbird_cpe,die_area_um2,83853.5
puffbird_cpe,excepted_endpoints,2082
puffbird_cpe,exceptions,22
puffbird_cpe,hold_slack_ns,0.011057
puffbird_cpe,max_delays_ns,0.64
puffbird_cpe,period_ns,0.64
puffbird_cpe,power_mw,213.601
puffbird_cpe,setup_slack_ns,0.01806
puffbird_cpe,synth_cells,98593
puffbird_cpe,timed_endpoints,168037
puffbird_cpe,wire_length_um,1.54986e+06
