name,figure,value
deneb_bfa,bench_latency_ns,274.34
deneb_bfa,bench_msps_hr,460.829
deneb_bfa,bench_msps_lr,250
deneb_bfa,cell_area_um2,535807
deneb_bfa,core_area_um2,8.55467e+06
deneb_bfa,die_area_um2,8.66703e+06
deneb_bfa,excepted_endpoints,11008
deneb_bfa,exceptions,22
deneb_bfa,hold_slack_ns,0.073639
deneb_bfa,max_delays_ns,8
deneb_bfa,period_ns,8.68
deneb_bfa,power_mw,124.95
deneb_bfa,setup_slack_ns,0.968408
deneb_bfa,synth_cells,14274
deneb_bfa,timed_endpoints,46384
deneb_bfa,wire_length_um,2.20282e+06
deneb_bfa-sram1024,bench_latency_ns,274.34
deneb_bfa-sram1024,bench_msps_hr,460.829
deneb_bfa-sram1024,bench_msps_lr,250
deneb_bfa-sram1024,cell_area_um2,539809
deneb_bfa-sram1024,core_area_um2,7.85203e+06
deneb_bfa-sram1024,die_area_um2,7.95933e+06
deneb_bfa-sram1024,excepted_endpoints,11146
deneb_bfa-sram1024,exceptions,22
deneb_bfa-sram1024,hold_slack_ns,0.077184
deneb_bfa-sram1024,max_delays_ns,8
deneb_bfa-sram1024,period_ns,8.68
deneb_bfa-sram1024,power_mw,129.213
deneb_bfa-sram1024,setup_slack_ns,0.269669
deneb_bfa-sram1024,synth_cells,14208
deneb_bfa-sram1024,timed_endpoints,46015
deneb_bfa-sram1024,wire_length_um,2.39112e+06
tone_chan,cell_area_um2,223951
tone_chan,core_area_um2,1.51934e+06
tone_chan,die_area_um2,1.53529e+06
tone_chan,excepted_endpoints,0
tone_chan,exceptions,2
tone_chan,hold_slack_ns,0.048143
tone_chan,period_ns,8.68
tone_chan,power_mw,25.1891
tone_chan,setup_slack_ns,0.764547
tone_chan,synth_cells,12852
tone_chan,timed_endpoints,10560
tone_chan,wire_length_um,667724
tone_chan-sram1024,cell_area_um2,214816
tone_chan-sram1024,core_area_um2,1.37222e+06
tone_chan-sram1024,die_area_um2,1.38736e+06
tone_chan-sram1024,excepted_endpoints,0
tone_chan-sram1024,exceptions,2
tone_chan-sram1024,hold_slack_ns,0.056014
tone_chan-sram1024,period_ns,8.68
tone_chan-sram1024,power_mw,26.067
tone_chan-sram1024,setup_slack_ns,0.359502
tone_chan-sram1024,synth_cells,12674
tone_chan-sram1024,timed_endpoints,9864
tone_chan-sram1024,wire_length_um,479004
