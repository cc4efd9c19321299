name,figure,value
pgp_buf,bench_tuples_per_cycle,2.77
pgp_buf,cell_area_um2,11417.5
pgp_buf,core_area_um2,46508.7
pgp_buf,die_area_um2,48412.3
pgp_buf,excepted_endpoints,0
pgp_buf,exceptions,2
pgp_buf,hold_slack_ns,0.004535
pgp_buf,period_ns,0.888
pgp_buf,power_mw,78.2339
pgp_buf,setup_slack_ns,0.030163
pgp_buf,synth_cells,49646
pgp_buf,timed_endpoints,77690
pgp_buf,wire_length_um,827546
pgp_buf-eco1,bench_tuples_per_cycle,2.74
pgp_buf-eco1,cell_area_um2,11439.3
pgp_buf-eco1,core_area_um2,46508.7
pgp_buf-eco1,die_area_um2,48412.3
pgp_buf-eco1,eco_cells,245
pgp_buf-eco1,excepted_endpoints,0
pgp_buf-eco1,exceptions,2
pgp_buf-eco1,hold_slack_ns,0.003986
pgp_buf-eco1,period_ns,0.888
pgp_buf-eco1,power_mw,78.1182
pgp_buf-eco1,setup_slack_ns,0.034924
pgp_buf-eco1,synth_cells,49540
pgp_buf-eco1,timed_endpoints,77738
pgp_buf-eco1,wire_length_um,829311
pgp_dim,bench_tuples_per_cycle,2.77
pgp_dim,cell_area_um2,1959.71
pgp_dim,core_area_um2,3586.33
pgp_dim,die_area_um2,4122.41
pgp_dim,excepted_endpoints,0
pgp_dim,exceptions,2
pgp_dim,hold_slack_ns,0.014086
pgp_dim,period_ns,0.888
pgp_dim,power_mw,4.25658
pgp_dim,setup_slack_ns,0.094954
pgp_dim,synth_cells,9392
pgp_dim,timed_endpoints,11614
pgp_dim,wire_length_um,83043
pgp_top,bench_tuples_per_cycle,2.77
pgp_top,cell_area_um2,2691.86
pgp_top,core_area_um2,106761
pgp_top,die_area_um2,109609
pgp_top,excepted_endpoints,312
pgp_top,exceptions,15
pgp_top,hold_slack_ns,0.011694
pgp_top,max_delays_ns,0.888
pgp_top,period_ns,0.888
pgp_top,power_mw,106.835
pgp_top,setup_slack_ns,0.038641
pgp_top,synth_cells,11093
pgp_top,timed_endpoints,21034
pgp_top,wire_length_um,144479
pgp_top-reva1,bench_tuples_per_cycle,2.77
pgp_top-reva1,cell_area_um2,2691.86
pgp_top-reva1,core_area_um2,106761
pgp_top-reva1,die_area_um2,109609
pgp_top-reva1,eco_cells,0
pgp_top-reva1,excepted_endpoints,312
pgp_top-reva1,exceptions,15
pgp_top-reva1,hold_slack_ns,0.011694
pgp_top-reva1,max_delays_ns,0.888
pgp_top-reva1,period_ns,0.888
pgp_top-reva1,power_mw,106.842
pgp_top-reva1,setup_slack_ns,0.033243
pgp_top-reva1,synth_cells,11118
pgp_top-reva1,timed_endpoints,21050
pgp_top-reva1,wire_length_um,145161
pgp_top-revb,bench_tuples_per_cycle,2.74
pgp_top-revb,cell_area_um2,2691.86
pgp_top-revb,core_area_um2,106761
pgp_top-revb,die_area_um2,109609
pgp_top-revb,eco_cells,0
pgp_top-revb,excepted_endpoints,312
pgp_top-revb,exceptions,15
pgp_top-revb,hold_slack_ns,0.011694
pgp_top-revb,max_delays_ns,0.888
pgp_top-revb,period_ns,0.888
pgp_top-revb,power_mw,106.693
pgp_top-revb,setup_slack_ns,0.033243
pgp_top-revb,synth_cells,11118
pgp_top-revb,timed_endpoints,21050
pgp_top-revb,wire_length_um,145161
