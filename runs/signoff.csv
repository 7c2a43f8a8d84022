name,figure,value
sao_engine,bench_ctu_cycles,774
sao_engine,bench_decision_latency,258
sao_engine,bench_header_chain_deadline_excess,-537
sao_engine,bench_lanes,8
sao_engine,cell_area_um2,15819.6
sao_engine,core_area_um2,72055.1
sao_engine,ctu_cycles_over_plan,-26
sao_engine,die_area_um2,73290.9
sao_engine,excepted_endpoints,1694
sao_engine,exceptions,16
sao_engine,hold_slack_ns,0.006627
sao_engine,max_delays_ns,0.941
sao_engine,period_ns,0.941
sao_engine,power_mw,173.177
sao_engine,setup_slack_ns,0.008233
sao_engine,synth_cells,92549
sao_engine,timed_endpoints,74391
sao_engine,wire_length_um,695595
sao_engine_eco1,bench_ctu_cycles,774
sao_engine_eco1,bench_decision_latency,258
sao_engine_eco1,bench_header_chain_deadline_excess,-537
sao_engine_eco1,bench_lanes,8
sao_engine_eco1,cell_area_um2,15510.6
sao_engine_eco1,core_area_um2,72055.1
sao_engine_eco1,ctu_cycles_over_plan,-26
sao_engine_eco1,die_area_um2,73290.9
sao_engine_eco1,excepted_endpoints,1688
sao_engine_eco1,exceptions,13
sao_engine_eco1,hold_slack_ns,0.004901
sao_engine_eco1,max_delays_ns,0.941
sao_engine_eco1,period_ns,0.941
sao_engine_eco1,power_mw,173.198
sao_engine_eco1,setup_slack_ns,0.007213
sao_engine_eco1,synth_cells,92690
sao_engine_eco1,timed_endpoints,74447
sao_engine_eco1,wire_length_um,697449
