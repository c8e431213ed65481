name,figure,value
copperhead_sch,bench_grant_mps,900
copperhead_sch,cell_area_um2,24506.6
copperhead_sch,core_area_um2,68439.2
copperhead_sch,die_area_um2,70780.9
copperhead_sch,excepted_endpoints,32692
copperhead_sch,exceptions,34
copperhead_sch,hold_slack_ns,0.013296
copperhead_sch,max_delays_ns,1
copperhead_sch,period_ns,1.111
copperhead_sch,power_mw,124.953
copperhead_sch,setup_slack_ns,0.017952
copperhead_sch,synth_cells,146811
copperhead_sch,timed_endpoints,182773
copperhead_sch,wire_length_um,1.69585e+06
copperhead_sch-eco1,bench_grant_mps,900
copperhead_sch-eco1,cell_area_um2,23792.3
copperhead_sch-eco1,core_area_um2,68439.2
copperhead_sch-eco1,die_area_um2,70780.9
copperhead_sch-eco1,excepted_endpoints,31662
copperhead_sch-eco1,exceptions,34
copperhead_sch-eco1,hold_slack_ns,0.014192
copperhead_sch-eco1,max_delays_ns,1
copperhead_sch-eco1,period_ns,1.111
copperhead_sch-eco1,power_mw,124.465
copperhead_sch-eco1,setup_slack_ns,0.022701
copperhead_sch-eco1,synth_cells,140270
copperhead_sch-eco1,timed_endpoints,177913
copperhead_sch-eco1,wire_length_um,1.68689e+06
