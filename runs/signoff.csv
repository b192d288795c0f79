name,figure,value
iq_crosspoint-base,bench_containers_per_frame,64
iq_crosspoint-base,bench_steady_from_ns,53612.4
iq_crosspoint-base,bench_steady_to_ns,61945.2
iq_crosspoint-base,cell_area_um2,575502
iq_crosspoint-base,core_area_um2,3.38893e+06
iq_crosspoint-base,die_area_um2,3.42969e+06
iq_crosspoint-base,excepted_endpoints,330
iq_crosspoint-base,exceptions,15
iq_crosspoint-base,hold_slack_ns,-0.102802
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,power_mw,95.977
iq_crosspoint-base,setup_slack_ns,-7.36228
iq_crosspoint-base,synth_cells,37633
iq_crosspoint-base,timed_endpoints,43525
iq_crosspoint-base,wire_length_um,2.73434e+06
iq_crosspoint-revb,bench_containers_per_frame,64
iq_crosspoint-revb,bench_steady_from_ns,53612.4
iq_crosspoint-revb,bench_steady_to_ns,61945.2
iq_crosspoint-revb,cell_area_um2,590649
iq_crosspoint-revb,core_area_um2,3.25538e+06
iq_crosspoint-revb,die_area_um2,3.29544e+06
iq_crosspoint-revb,excepted_endpoints,328
iq_crosspoint-revb,exceptions,15
iq_crosspoint-revb,hold_slack_ns,-0.078995
iq_crosspoint-revb,max_delays_ns,12.4
iq_crosspoint-revb,period_ns,12.4
iq_crosspoint-revb,power_mw,98.7797
iq_crosspoint-revb,setup_slack_ns,-3.99636
iq_crosspoint-revb,synth_cells,37633
iq_crosspoint-revb,timed_endpoints,43524
iq_crosspoint-revb,wire_length_um,3.81404e+06
