name,figure,value
iq_crosspoint-base,cell_area_um2,556565
iq_crosspoint-base,core_area_um2,3.35501e+06
iq_crosspoint-base,die_area_um2,3.39556e+06
iq_crosspoint-base,excepted_endpoints,328
iq_crosspoint-base,exceptions,14
iq_crosspoint-base,hold_slack_ns,-3.1906
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,setup_slack_ns,-5.44174
iq_crosspoint-base,synth_cells,35759
iq_crosspoint-base,timed_endpoints,45752
iq_crosspoint-base,wire_length_um,3.76223e+06
