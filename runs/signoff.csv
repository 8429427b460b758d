name,figure,value
tbc_extract,bench_full_end_ns,19075
tbc_extract,bench_full_start_ns,10883
tbc_extract,bench_idle_end_ns,26474
tbc_extract,bench_idle_start_ns,22378
tbc_extract,bench_ingest_rate,1
tbc_extract,bench_lane_rate,1
tbc_extract,bench_round_trip_cycles,9
tbc_extract,cell_area_um2,4029.71
tbc_extract,core_area_um2,7181.1
tbc_extract,die_area_um2,7599.14
tbc_extract,excepted_endpoints,9980
tbc_extract,exceptions,3
tbc_extract,hold_slack_ns,0.010018
tbc_extract,multicycles,19
tbc_extract,period_ns,1
tbc_extract,power_mw,7.56006
tbc_extract,setup_slack_ns,0.019854
tbc_extract,synth_cells,24723
tbc_extract,timed_endpoints,25798
tbc_extract,wire_length_um,176376
tbc_slice,bench_full_end_ns,19075
tbc_slice,bench_full_start_ns,10883
tbc_slice,bench_idle_end_ns,26474
tbc_slice,bench_idle_start_ns,22378
tbc_slice,bench_ingest_rate,1
tbc_slice,bench_lane_rate,1
tbc_slice,bench_round_trip_cycles,9
tbc_slice,cell_area_um2,3191.61
tbc_slice,core_area_um2,28926.7
tbc_slice,die_area_um2,29776
tbc_slice,excepted_endpoints,7452
tbc_slice,exceptions,3
tbc_slice,hold_slack_ns,0.005152
tbc_slice,multicycles,19
tbc_slice,period_ns,1
tbc_slice,power_mw,35.7856
tbc_slice,setup_slack_ns,0.019605
tbc_slice,synth_cells,18907
tbc_slice,timed_endpoints,21792
tbc_slice,wire_length_um,325447
tbc_top,bench_full_end_ns,19075
tbc_top,bench_full_start_ns,10883
tbc_top,bench_idle_end_ns,26474
tbc_top,bench_idle_start_ns,22378
tbc_top,bench_ingest_rate,1
tbc_top,bench_lane_rate,1
tbc_top,bench_round_trip_cycles,9
tbc_top,cell_area_um2,1975.39
tbc_top,core_area_um2,173205
tbc_top,die_area_um2,175016
tbc_top,excepted_endpoints,4213
tbc_top,exceptions,10
tbc_top,hold_slack_ns,7.6e-05
tbc_top,max_delays_ns,1
tbc_top,multicycles,19
tbc_top,period_ns,1
tbc_top,power_mw,157.103
tbc_top,setup_slack_ns,-0.014682
tbc_top,synth_cells,12097
tbc_top,timed_endpoints,13309
tbc_top,wire_length_um,259084
