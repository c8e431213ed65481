name,figure,value
copperhead_sch,bench_grant_mps,900
copperhead_sch,cell_area_um2,23176.7
copperhead_sch,core_area_um2,67725.8
copperhead_sch,die_area_um2,70056.8
copperhead_sch,hold_slack_ns,0.00661
copperhead_sch,period_ns,1.111
copperhead_sch,power_mw,123.456
copperhead_sch,setup_slack_ns,0.031275
copperhead_sch,synth_cells,137039
copperhead_sch,wire_length_um,1.69167e+06
