name,figure,value
deneb_bfa,bench_latency_ns,274.34
deneb_bfa,bench_msps_hr,460.829
deneb_bfa,bench_msps_lr,250
deneb_bfa,cell_area_um2,577233
deneb_bfa,core_area_um2,1.08393e+07
deneb_bfa,die_area_um2,1.09653e+07
deneb_bfa,excepted_endpoints,10192
deneb_bfa,exceptions,22
deneb_bfa,hold_slack_ns,0.070407
deneb_bfa,max_delays_ns,8
deneb_bfa,period_ns,8.68
deneb_bfa,power_mw,137.93
deneb_bfa,setup_slack_ns,0.810633
deneb_bfa,synth_cells,21534
deneb_bfa,timed_endpoints,44282
deneb_bfa,wire_length_um,2.50192e+06
deneb_bfa-eco1,bench_latency_ns,274.34
deneb_bfa-eco1,bench_msps_hr,460.829
deneb_bfa-eco1,bench_msps_lr,250
deneb_bfa-eco1,cell_area_um2,577233
deneb_bfa-eco1,core_area_um2,1.08393e+07
deneb_bfa-eco1,die_area_um2,1.09653e+07
deneb_bfa-eco1,excepted_endpoints,10192
deneb_bfa-eco1,exceptions,22
deneb_bfa-eco1,hold_slack_ns,0.070441
deneb_bfa-eco1,max_delays_ns,8
deneb_bfa-eco1,period_ns,8.68
deneb_bfa-eco1,power_mw,137.931
deneb_bfa-eco1,setup_slack_ns,0.810532
deneb_bfa-eco1,synth_cells,21602
deneb_bfa-eco1,timed_endpoints,44282
deneb_bfa-eco1,wire_length_um,2.50515e+06
tone_chan,cell_area_um2,230469
tone_chan,core_area_um2,1.51933e+06
tone_chan,die_area_um2,1.53536e+06
tone_chan,excepted_endpoints,0
tone_chan,exceptions,2
tone_chan,hold_slack_ns,0.047814
tone_chan,period_ns,8.68
tone_chan,power_mw,25.2855
tone_chan,setup_slack_ns,0.825924
tone_chan,synth_cells,12852
tone_chan,timed_endpoints,10560
tone_chan,wire_length_um,647766
