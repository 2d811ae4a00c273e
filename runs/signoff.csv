name,figure,value
tone_chan,bench_latency_ns,274.34
tone_chan,bench_msps_hr,460.829
tone_chan,bench_msps_lr,250
tone_chan,cell_area_um2,227243
tone_chan,core_area_um2,1.51933e+06
tone_chan,die_area_um2,1.53536e+06
tone_chan,hold_slack_ns,0.020663
tone_chan,period_ns,8.68
tone_chan,power_mw,7.54709
tone_chan,setup_slack_ns,0.874581
tone_chan,synth_cells,12852
tone_chan,wire_length_um,642683
