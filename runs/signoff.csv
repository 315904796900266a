name,figure,value
burdekin,cell_area_um2,920529
burdekin,core_area_um2,4.46694e+06
burdekin,die_area_um2,4.58936e+06
burdekin,hold_slack_ns,-0.05575
burdekin,period_ns,9.76562
burdekin,setup_slack_ns,-3.83044
burdekin,wire_length_um,4.73282e+06
