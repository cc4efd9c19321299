name,figure,value
pgp_buf,bench_tuples_per_cycle,2.77
pgp_buf,cell_area_um2,11468.6
pgp_buf,core_area_um2,46508.7
pgp_buf,die_area_um2,48412.3
pgp_buf,excepted_endpoints,0
pgp_buf,exceptions,2
pgp_buf,hold_slack_ns,0.004331
pgp_buf,period_ns,0.888
pgp_buf,power_mw,78.2349
pgp_buf,setup_slack_ns,0.034797
pgp_buf,synth_cells,49646
pgp_buf,timed_endpoints,77378
pgp_buf,wire_length_um,822696
pgp_buf-eco1,bench_tuples_per_cycle,2.74
pgp_buf-eco1,cell_area_um2,11483.2
pgp_buf-eco1,core_area_um2,46508.7
pgp_buf-eco1,die_area_um2,48412.3
pgp_buf-eco1,eco_cells,164
pgp_buf-eco1,excepted_endpoints,0
pgp_buf-eco1,exceptions,2
pgp_buf-eco1,hold_slack_ns,0.004331
pgp_buf-eco1,period_ns,0.888
pgp_buf-eco1,power_mw,78.094
pgp_buf-eco1,setup_slack_ns,0.023798
pgp_buf-eco1,synth_cells,49540
pgp_buf-eco1,timed_endpoints,77426
pgp_buf-eco1,wire_length_um,824077
pgp_dim,bench_tuples_per_cycle,2.77
pgp_dim,cell_area_um2,1942.76
pgp_dim,core_area_um2,3586.33
pgp_dim,die_area_um2,4122.41
pgp_dim,excepted_endpoints,0
pgp_dim,exceptions,2
pgp_dim,hold_slack_ns,0.01267
pgp_dim,period_ns,0.888
pgp_dim,power_mw,4.26352
pgp_dim,setup_slack_ns,0.04216
pgp_dim,synth_cells,9392
pgp_dim,timed_endpoints,11562
pgp_dim,wire_length_um,82749.8
pgp_top,bench_tuples_per_cycle,2.77
pgp_top,cell_area_um2,2830.78
pgp_top,core_area_um2,106761
pgp_top,die_area_um2,109609
pgp_top,excepted_endpoints,312
pgp_top,exceptions,15
pgp_top,hold_slack_ns,0.014131
pgp_top,max_delays_ns,0.888
pgp_top,period_ns,0.888
pgp_top,power_mw,107.483
pgp_top,setup_slack_ns,0.102969
pgp_top,synth_cells,11090
pgp_top,timed_endpoints,20922
pgp_top,wire_length_um,146431
pgp_top-revb,bench_tuples_per_cycle,2.74
pgp_top-revb,cell_area_um2,2836.63
pgp_top-revb,core_area_um2,106761
pgp_top-revb,die_area_um2,109609
pgp_top-revb,eco_cells,49
pgp_top-revb,excepted_endpoints,312
pgp_top-revb,exceptions,15
pgp_top-revb,hold_slack_ns,0.014131
pgp_top-revb,max_delays_ns,0.888
pgp_top-revb,period_ns,0.888
pgp_top-revb,power_mw,107.321
pgp_top-revb,setup_slack_ns,0.093929
pgp_top-revb,synth_cells,11112
pgp_top-revb,timed_endpoints,20954
pgp_top-revb,wire_length_um,147230
