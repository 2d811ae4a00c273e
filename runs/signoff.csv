name,figure,value
deneb_bfa,bench_latency_ns,274.34
deneb_bfa,bench_msps_hr,460.829
deneb_bfa,bench_msps_lr,250
deneb_bfa,cell_area_um2,529124
deneb_bfa,core_area_um2,1.08393e+07
deneb_bfa,die_area_um2,1.09653e+07
deneb_bfa,excepted_endpoints,10970
deneb_bfa,exceptions,22
deneb_bfa,hold_slack_ns,0.084097
deneb_bfa,max_delays_ns,8
deneb_bfa,period_ns,8.68
deneb_bfa,power_mw,125.068
deneb_bfa,setup_slack_ns,0.982782
deneb_bfa,synth_cells,14246
deneb_bfa,timed_endpoints,46081
deneb_bfa,wire_length_um,2.19982e+06
tone_chan,cell_area_um2,229405
tone_chan,core_area_um2,1.51933e+06
tone_chan,die_area_um2,1.53536e+06
tone_chan,excepted_endpoints,0
tone_chan,exceptions,2
tone_chan,hold_slack_ns,0.058504
tone_chan,period_ns,8.68
tone_chan,power_mw,25.1896
tone_chan,setup_slack_ns,0.881816
tone_chan,synth_cells,12852
tone_chan,timed_endpoints,10560
tone_chan,wire_length_um,642319
