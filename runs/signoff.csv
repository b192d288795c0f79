name,figure,value
iq_crosspoint-base,bench_containers_per_frame,64
iq_crosspoint-base,bench_steady_from_ns,44089.2
iq_crosspoint-base,bench_steady_to_ns,52422
iq_crosspoint-base,cell_area_um2,537449
iq_crosspoint-base,core_area_um2,3.3332e+06
iq_crosspoint-base,die_area_um2,3.37362e+06
iq_crosspoint-base,excepted_endpoints,332
iq_crosspoint-base,exceptions,15
iq_crosspoint-base,hold_slack_ns,-0.590796
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,power_mw,95.4515
iq_crosspoint-base,setup_slack_ns,-4.33457
iq_crosspoint-base,synth_cells,34822
iq_crosspoint-base,timed_endpoints,41273
iq_crosspoint-base,wire_length_um,3.05405e+06
iq_crosspoint-revb,bench_containers_per_frame,64
iq_crosspoint-revb,bench_steady_from_ns,44089.2
iq_crosspoint-revb,bench_steady_to_ns,52422
iq_crosspoint-revb,cell_area_um2,550073
iq_crosspoint-revb,core_area_um2,3.20557e+06
iq_crosspoint-revb,die_area_um2,3.24531e+06
iq_crosspoint-revb,excepted_endpoints,332
iq_crosspoint-revb,exceptions,15
iq_crosspoint-revb,hold_slack_ns,-0.161384
iq_crosspoint-revb,max_delays_ns,12.4
iq_crosspoint-revb,period_ns,12.4
iq_crosspoint-revb,power_mw,95.2698
iq_crosspoint-revb,setup_slack_ns,-16.2263
iq_crosspoint-revb,synth_cells,34822
iq_crosspoint-revb,timed_endpoints,41273
iq_crosspoint-revb,wire_length_um,4.10176e+06
