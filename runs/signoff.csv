name,figure,value
iq_crosspoint-base,bench_containers_per_frame,64
iq_crosspoint-base,bench_steady_from_ns,44089.2
iq_crosspoint-base,bench_steady_to_ns,52422
iq_crosspoint-base,cell_area_um2,556640
iq_crosspoint-base,core_area_um2,3.35501e+06
iq_crosspoint-base,die_area_um2,3.39556e+06
iq_crosspoint-base,excepted_endpoints,328
iq_crosspoint-base,exceptions,14
iq_crosspoint-base,hold_slack_ns,-3.64569
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,power_mw,98.3522
iq_crosspoint-base,setup_slack_ns,-7.15317
iq_crosspoint-base,synth_cells,35759
iq_crosspoint-base,timed_endpoints,45752
iq_crosspoint-base,wire_length_um,3.80286e+06
iq_crosspoint-revb,bench_containers_per_frame,64
iq_crosspoint-revb,bench_steady_from_ns,44089.2
iq_crosspoint-revb,bench_steady_to_ns,52422
iq_crosspoint-revb,cell_area_um2,555782
iq_crosspoint-revb,core_area_um2,3.22593e+06
iq_crosspoint-revb,die_area_um2,3.2658e+06
iq_crosspoint-revb,excepted_endpoints,328
iq_crosspoint-revb,exceptions,14
iq_crosspoint-revb,hold_slack_ns,-4.30518
iq_crosspoint-revb,max_delays_ns,12.4
iq_crosspoint-revb,period_ns,12.4
iq_crosspoint-revb,power_mw,100.893
iq_crosspoint-revb,setup_slack_ns,-8.62021
iq_crosspoint-revb,synth_cells,35759
iq_crosspoint-revb,timed_endpoints,45752
iq_crosspoint-revb,wire_length_um,4.0525e+06
