name,figure,value
copperhead_sch,bench_grant_mps,900
copperhead_sch,cell_area_um2,23461.8
copperhead_sch,core_area_um2,68439.2
copperhead_sch,die_area_um2,70780.9
copperhead_sch,excepted_endpoints,31568
copperhead_sch,exceptions,34
copperhead_sch,hold_slack_ns,0.013986
copperhead_sch,max_delays_ns,1
copperhead_sch,period_ns,1.111
copperhead_sch,power_mw,123.97
copperhead_sch,setup_slack_ns,0.039792
copperhead_sch,synth_cells,137527
copperhead_sch,timed_endpoints,177100
copperhead_sch,wire_length_um,1.64679e+06
