name,figure,value
snowpack_trg,bench_idle_end_ns,72773.1
snowpack_trg,bench_idle_start_ns,37506.3
snowpack_trg,bench_read_latency_clocks,5
snowpack_trg,bench_record_msps,640
snowpack_trg,cell_area_um2,342711
snowpack_trg,core_area_um2,5.19592e+06
snowpack_trg,die_area_um2,5.29564e+06
snowpack_trg,excepted_endpoints,3842
snowpack_trg,exceptions,16
snowpack_trg,hold_slack_ns,0.138501
snowpack_trg,max_delays_ns,57.5
snowpack_trg,period_ns,12.5
snowpack_trg,power_mw,132.524
snowpack_trg,setup_slack_ns,0.684112
snowpack_trg,synth_cells,19209
snowpack_trg,timed_endpoints,32746
snowpack_trg,wire_length_um,2.58122e+06
snowpack_trg_100,bench_idle_end_ns,58973.1
snowpack_trg_100,bench_idle_start_ns,30005
snowpack_trg_100,bench_read_latency_clocks,5
snowpack_trg_100,bench_record_msps,800
snowpack_trg_100,cell_area_um2,345255
snowpack_trg_100,core_area_um2,5.19592e+06
snowpack_trg_100,die_area_um2,5.29564e+06
snowpack_trg_100,excepted_endpoints,3840
snowpack_trg_100,exceptions,16
snowpack_trg_100,hold_slack_ns,0.129166
snowpack_trg_100,max_delays_ns,55
snowpack_trg_100,period_ns,10
snowpack_trg_100,power_mw,164.819
snowpack_trg_100,setup_slack_ns,0.615172
snowpack_trg_100,synth_cells,19643
snowpack_trg_100,timed_endpoints,32961
snowpack_trg_100,wire_length_um,2.60873e+06
snowpack_trg_revision_2,bench_idle_end_ns,72773.1
snowpack_trg_revision_2,bench_idle_start_ns,37506.3
snowpack_trg_revision_2,bench_read_latency_clocks,5
snowpack_trg_revision_2,bench_record_msps,640
snowpack_trg_revision_2,cell_area_um2,343904
snowpack_trg_revision_2,core_area_um2,5.19592e+06
snowpack_trg_revision_2,die_area_um2,5.29564e+06
snowpack_trg_revision_2,excepted_endpoints,3716
snowpack_trg_revision_2,exceptions,16
snowpack_trg_revision_2,hold_slack_ns,0.097992
snowpack_trg_revision_2,max_delays_ns,57.5
snowpack_trg_revision_2,period_ns,12.5
snowpack_trg_revision_2,power_mw,132.21
snowpack_trg_revision_2,setup_slack_ns,1.58971
snowpack_trg_revision_2,synth_cells,19221
snowpack_trg_revision_2,timed_endpoints,32371
snowpack_trg_revision_2,wire_length_um,2.56553e+06
trg_channel,bench_idle_end_ns,72773.1
trg_channel,bench_idle_start_ns,37506.3
trg_channel,bench_read_latency_clocks,5
trg_channel,bench_record_msps,640
trg_channel,cell_area_um2,86847
trg_channel,core_area_um2,163957
trg_channel,die_area_um2,169409
trg_channel,excepted_endpoints,624
trg_channel,exceptions,6
trg_channel,hold_slack_ns,0.097615
trg_channel,max_delays_ns,25
trg_channel,period_ns,12.5
trg_channel,power_mw,11.2789
trg_channel,setup_slack_ns,0.680201
trg_channel,synth_cells,5692
trg_channel,timed_endpoints,8742
trg_channel,wire_length_um,283491
trg_channel_100,bench_idle_end_ns,58973.1
trg_channel_100,bench_idle_start_ns,30005
trg_channel_100,bench_read_latency_clocks,5
trg_channel_100,bench_record_msps,800
trg_channel_100,cell_area_um2,87959.4
trg_channel_100,core_area_um2,163957
trg_channel_100,die_area_um2,169409
trg_channel_100,excepted_endpoints,624
trg_channel_100,exceptions,6
trg_channel_100,hold_slack_ns,0.087367
trg_channel_100,max_delays_ns,25
trg_channel_100,period_ns,10
trg_channel_100,power_mw,13.942
trg_channel_100,setup_slack_ns,0.285469
trg_channel_100,synth_cells,5905
trg_channel_100,timed_endpoints,8814
trg_channel_100,wire_length_um,289138
