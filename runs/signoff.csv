name,figure,value
xcode,bench_egress_blocks_per_kcycle,3906
xcode,bench_ingress_blocks_per_kcycle,3906
xcode,cell_area_um2,2.3248e+06
xcode,core_area_um2,4.91319e+06
xcode,die_area_um2,5.01043e+06
xcode,excepted_endpoints,5250
xcode,exceptions,15
xcode,hold_slack_ns,0.092391
xcode,max_delays_ns,52.65
xcode,period_ns,6.25
xcode,power_mw,273.548
xcode,setup_slack_ns,0.041924
xcode,synth_cells,103415
xcode,timed_endpoints,106682
xcode,wire_length_um,9.99078e+06
xcode-alarms,bench_egress_blocks_per_kcycle,3906
xcode-alarms,bench_ingress_blocks_per_kcycle,3906
xcode-alarms,cell_area_um2,2.21638e+06
xcode-alarms,core_area_um2,4.91319e+06
xcode-alarms,die_area_um2,5.01043e+06
xcode-alarms,excepted_endpoints,7229
xcode-alarms,exceptions,15
xcode-alarms,hold_slack_ns,0.088602
xcode-alarms,max_delays_ns,52.65
xcode-alarms,period_ns,6.25
xcode-alarms,power_mw,287.206
xcode-alarms,setup_slack_ns,0.035492
xcode-alarms,synth_cells,92862
xcode-alarms,timed_endpoints,106671
xcode-alarms,wire_length_um,9.24554e+06
