name,figure,value
sdt_head,bench_line_cycles,1088
sdt_head,cell_area_um2,687447
sdt_head,core_area_um2,2.10808e+06
sdt_head,die_area_um2,2.13308e+06
sdt_head,excepted_endpoints,2408
sdt_head,exceptions,10
sdt_head,hold_slack_ns,0.073268
sdt_head,max_delays_ns,4.3475
sdt_head,period_ns,8.695
sdt_head,power_mw,21.2537
sdt_head,setup_slack_ns,1.41053
sdt_head,synth_cells,25827
sdt_head,timed_endpoints,59706
sdt_head,wire_length_um,2.03237e+06
sdt_head-g135,bench_line_cycles,1088
sdt_head-g135,cell_area_um2,687447
sdt_head-g135,core_area_um2,2.10808e+06
sdt_head-g135,die_area_um2,2.13308e+06
sdt_head-g135,excepted_endpoints,2408
sdt_head-g135,exceptions,10
sdt_head-g135,hold_slack_ns,0.073268
sdt_head-g135,max_delays_ns,3.7035
sdt_head-g135,period_ns,7.407
sdt_head-g135,power_mw,24.7447
sdt_head-g135,setup_slack_ns,0.122529
sdt_head-g135,synth_cells,25827
sdt_head-g135,timed_endpoints,59706
sdt_head-g135,wire_length_um,2.03237e+06
shimla_sdt,bench_line_cycles,1088
shimla_sdt,cell_area_um2,84293.4
shimla_sdt,core_area_um2,1.00761e+07
shimla_sdt,die_area_um2,1.0468e+07
shimla_sdt,excepted_endpoints,3230
shimla_sdt,exceptions,25
shimla_sdt,hold_slack_ns,0.022653
shimla_sdt,max_delays_ns,83.0425
shimla_sdt,period_ns,8.695
shimla_sdt,power_mw,88.254
shimla_sdt,setup_slack_ns,1.39053
shimla_sdt,synth_cells,2234
shimla_sdt,timed_endpoints,8699
shimla_sdt,wire_length_um,1.336e+06
shimla_sdt-g135,bench_line_cycles,1088
shimla_sdt-g135,cell_area_um2,84293.4
shimla_sdt-g135,core_area_um2,1.00761e+07
shimla_sdt-g135,die_area_um2,1.0468e+07
shimla_sdt-g135,excepted_endpoints,3230
shimla_sdt-g135,exceptions,25
shimla_sdt-g135,hold_slack_ns,0.022653
shimla_sdt-g135,max_delays_ns,81.1105
shimla_sdt-g135,period_ns,7.407
shimla_sdt-g135,power_mw,102.628
shimla_sdt-g135,setup_slack_ns,0.102529
shimla_sdt-g135,synth_cells,2234
shimla_sdt-g135,timed_endpoints,8699
shimla_sdt-g135,wire_length_um,1.336e+06
