name,figure,value
atc_bank,bench_hit_latency_cycles,11
atc_bank,bench_hit_latency_load_max_cycles,34
atc_bank,bench_hits_per_cycle,3.674
atc_bank,bench_hits_per_cycle_page_runs,1.821
atc_bank,bench_workload_end_ns,12817
atc_bank,bench_workload_start_ns,2817
atc_bank,cell_area_um2,4640.32
atc_bank,core_area_um2,18376.6
atc_bank,die_area_um2,18969.2
atc_bank,excepted_endpoints,0
atc_bank,exceptions,4
atc_bank,hold_slack_ns,0.006079
atc_bank,period_ns,1
atc_bank,power_mw,54.3842
atc_bank,setup_slack_ns,0.014978
atc_bank,synth_cells,29535
atc_bank,timed_endpoints,21704
atc_bank,wire_length_um,331010
atc_top,bench_hit_latency_cycles,11
atc_top,bench_hit_latency_load_max_cycles,34
atc_top,bench_hits_per_cycle,3.674
atc_top,bench_hits_per_cycle_page_runs,1.821
atc_top,bench_workload_end_ns,12825
atc_top,bench_workload_start_ns,2825
atc_top,cell_area_um2,14694.9
atc_top,core_area_um2,207851
atc_top,die_area_um2,209948
atc_top,excepted_endpoints,240
atc_top,exceptions,18
atc_top,hold_slack_ns,0.00082
atc_top,max_delays_ns,1
atc_top,period_ns,1
atc_top,power_mw,453.954
atc_top,setup_slack_ns,0.013093
atc_top,synth_cells,73982
atc_top,timed_endpoints,89839
atc_top,wire_length_um,1.08125e+06
