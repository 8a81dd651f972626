name,figure,value
rseq_slice,bench_cycles,20603
rseq_slice,bench_full_load_end_ns,13091
rseq_slice,bench_full_load_fetches,488
rseq_slice,bench_full_load_miss_pct,9.92
rseq_slice,bench_full_load_rate_pct,98.34
rseq_slice,bench_full_load_start_ns,8546
rseq_slice,bench_full_load_writebacks,386
rseq_slice,bench_hit_latency_cycles,10
rseq_slice,bench_hit_throughput_pct,100
rseq_slice,bench_idle_end_ns,5467.2
rseq_slice,bench_idle_start_ns,1831.2
rseq_slice,bench_miss_interval_cycles,41.1
rseq_slice,bench_miss_sustained_interval_cycles,28
rseq_slice,bench_quarter_end_ns,9857.7
rseq_slice,bench_quarter_rate_pct,25
rseq_slice,bench_quarter_start_ns,6221.7
rseq_slice,bench_quarter_writebacks,92
rseq_slice,bench_replay_recovered_rate_pct,100
rseq_slice,bench_same_sram_shared_latency_max_cycles,44
rseq_slice,bench_same_sram_shared_retries,0
rseq_slice,bench_same_sram_shared_taken_pct,49.85
rseq_slice,bench_same_sram_step4_latency_max_cycles,10
rseq_slice,bench_same_sram_step4_retries,0
rseq_slice,bench_same_sram_step4_taken_pct,100
rseq_slice,bench_same_sram_step8_latency_max_cycles,10
rseq_slice,bench_same_sram_step8_retries,0
rseq_slice,bench_same_sram_step8_taken_pct,100
rseq_slice,bench_victim_writes_peak,32
rseq_slice,cell_area_um2,6644.11
rseq_slice,core_area_um2,23165
rseq_slice,die_area_um2,23866.8
rseq_slice,excepted_endpoints,2
rseq_slice,exceptions,6
rseq_slice,hold_slack_ns,0.005402
rseq_slice,multicycles,3
rseq_slice,period_ns,0.909
rseq_slice,power_mw,41.6351
rseq_slice,setup_slack_ns,0.01332
rseq_slice,synth_cells,40953
rseq_slice,timed_endpoints,31812
rseq_slice,wire_length_um,475970
rseq_top,bench_cycles,20603
rseq_top,bench_full_load_end_ns,13091
rseq_top,bench_full_load_fetches,488
rseq_top,bench_full_load_miss_pct,9.92
rseq_top,bench_full_load_rate_pct,98.34
rseq_top,bench_full_load_start_ns,8546
rseq_top,bench_full_load_writebacks,386
rseq_top,bench_hit_latency_cycles,10
rseq_top,bench_hit_throughput_pct,100
rseq_top,bench_idle_end_ns,5467.2
rseq_top,bench_idle_start_ns,1831.2
rseq_top,bench_miss_interval_cycles,41.1
rseq_top,bench_miss_sustained_interval_cycles,28
rseq_top,bench_quarter_end_ns,9857.7
rseq_top,bench_quarter_rate_pct,25
rseq_top,bench_quarter_start_ns,6221.7
rseq_top,bench_quarter_writebacks,92
rseq_top,bench_replay_recovered_rate_pct,100
rseq_top,bench_same_sram_shared_latency_max_cycles,44
rseq_top,bench_same_sram_shared_retries,0
rseq_top,bench_same_sram_shared_taken_pct,49.85
rseq_top,bench_same_sram_step4_latency_max_cycles,10
rseq_top,bench_same_sram_step4_retries,0
rseq_top,bench_same_sram_step4_taken_pct,100
rseq_top,bench_same_sram_step8_latency_max_cycles,10
rseq_top,bench_same_sram_step8_retries,0
rseq_top,bench_same_sram_step8_taken_pct,100
rseq_top,bench_victim_writes_peak,32
rseq_top,cell_area_um2,9962.25
rseq_top,core_area_um2,153446
rseq_top,die_area_um2,155756
rseq_top,excepted_endpoints,3083
rseq_top,exceptions,16
rseq_top,hold_slack_ns,-0.017112
rseq_top,max_delays_ns,10.909
rseq_top,period_ns,0.909
rseq_top,power_mw,252.231
rseq_top,setup_slack_ns,-0.284151
rseq_top,synth_cells,49770
rseq_top,timed_endpoints,47798
rseq_top,wire_length_um,1.19286e+06
