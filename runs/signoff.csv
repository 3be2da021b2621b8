name,figure,value
trg_channel,bench_idle_end_ns,72773.1
trg_channel,bench_idle_start_ns,37506.3
trg_channel,bench_read_latency_clocks,5
trg_channel,bench_record_msps,640
trg_channel,cell_area_um2,82605.5
trg_channel,core_area_um2,163957
trg_channel,die_area_um2,169409
trg_channel,excepted_endpoints,622
trg_channel,exceptions,6
trg_channel,hold_slack_ns,0.078996
trg_channel,max_delays_ns,25
trg_channel,period_ns,12.5
trg_channel,power_mw,11.1659
trg_channel,setup_slack_ns,0.652928
trg_channel,synth_cells,5733
trg_channel,timed_endpoints,8748
trg_channel,wire_length_um,280135
