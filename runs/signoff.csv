name,figure,value
atc_bank,bench_hit_latency_cycles,10
atc_bank,bench_hit_latency_load_max_cycles,34
atc_bank,bench_hits_per_cycle,3.672
atc_bank,bench_hits_per_cycle_page_runs,1.769
atc_bank,bench_workload_end_ns,12810
atc_bank,bench_workload_start_ns,2810
atc_bank,cell_area_um2,3701.35
atc_bank,core_area_um2,18376.6
atc_bank,die_area_um2,18969.2
atc_bank,excepted_endpoints,0
atc_bank,exceptions,4
atc_bank,hold_slack_ns,0.006762
atc_bank,period_ns,1
atc_bank,power_mw,52.5218
atc_bank,setup_slack_ns,-0.048418
atc_bank,synth_cells,21768
atc_bank,timed_endpoints,18364
atc_bank,wire_length_um,241795
