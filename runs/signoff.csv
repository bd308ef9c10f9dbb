name,figure,value
sdt_head,bench_line_cycles,1088
sdt_head,cell_area_um2,659137
sdt_head,core_area_um2,2.10808e+06
sdt_head,die_area_um2,2.13308e+06
sdt_head,excepted_endpoints,2336
sdt_head,exceptions,10
sdt_head,hold_slack_ns,0.031897
sdt_head,max_delays_ns,4.35
sdt_head,period_ns,8.695
sdt_head,power_mw,20.7593
sdt_head,setup_slack_ns,1.03336
sdt_head,synth_cells,24758
sdt_head,timed_endpoints,58464
sdt_head,wire_length_um,1.99064e+06
shimla_sdt,bench_line_cycles,1088
shimla_sdt,cell_area_um2,81457.5
shimla_sdt,core_area_um2,1.0536e+07
shimla_sdt,die_area_um2,1.09321e+07
shimla_sdt,excepted_endpoints,3172
shimla_sdt,exceptions,25
shimla_sdt,hold_slack_ns,0.09158
shimla_sdt,max_delays_ns,83.045
shimla_sdt,period_ns,8.695
shimla_sdt,power_mw,161.512
shimla_sdt,setup_slack_ns,0.979358
shimla_sdt,synth_cells,2651
shimla_sdt,timed_endpoints,8484
shimla_sdt,wire_length_um,1.3788e+06
