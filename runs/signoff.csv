name,figure,value
nembus_aoa,bench_scan_cycles,16384
nembus_aoa,cell_area_um2,541232
nembus_aoa,core_area_um2,1.50207e+06
nembus_aoa,die_area_um2,1.52116e+06
nembus_aoa,excepted_endpoints,4214
nembus_aoa,exceptions,12
nembus_aoa,hold_slack_ns,0.067181
nembus_aoa,max_delays_ns,24
nembus_aoa,period_ns,7.518
nembus_aoa,power_mw,44.4277
nembus_aoa,setup_slack_ns,1.30464
nembus_aoa,synth_cells,29049
nembus_aoa,timed_endpoints,28753
nembus_aoa,wire_length_um,1.86074e+06
nembus_aoa_eco1,bench_scan_cycles,16384
nembus_aoa_eco1,cell_area_um2,543689
nembus_aoa_eco1,core_area_um2,1.50207e+06
nembus_aoa_eco1,die_area_um2,1.52116e+06
nembus_aoa_eco1,excepted_endpoints,4214
nembus_aoa_eco1,exceptions,12
nembus_aoa_eco1,hold_slack_ns,0.067181
nembus_aoa_eco1,max_delays_ns,24
nembus_aoa_eco1,period_ns,7.518
nembus_aoa_eco1,power_mw,44.4345
nembus_aoa_eco1,setup_slack_ns,0.717165
nembus_aoa_eco1,synth_cells,29304
nembus_aoa_eco1,timed_endpoints,28753
nembus_aoa_eco1,wire_length_um,1.88753e+06
nembus_aoa_g160,bench_scan_cycles,16384
nembus_aoa_g160,cell_area_um2,543856
nembus_aoa_g160,core_area_um2,1.50207e+06
nembus_aoa_g160,die_area_um2,1.52116e+06
nembus_aoa_g160,excepted_endpoints,4214
nembus_aoa_g160,exceptions,12
nembus_aoa_g160,hold_slack_ns,0.06453
nembus_aoa_g160,max_delays_ns,24
nembus_aoa_g160,period_ns,6.25
nembus_aoa_g160,power_mw,53.8
nembus_aoa_g160,setup_slack_ns,0.366296
nembus_aoa_g160,synth_cells,29511
nembus_aoa_g160,timed_endpoints,28753
nembus_aoa_g160,wire_length_um,1.86633e+06
nembus_aoa_g160_compact,bench_scan_cycles,16384
nembus_aoa_g160_compact,cell_area_um2,555219
nembus_aoa_g160_compact,core_area_um2,1.28198e+06
nembus_aoa_g160_compact,die_area_um2,1.29969e+06
nembus_aoa_g160_compact,excepted_endpoints,4190
nembus_aoa_g160_compact,exceptions,12
nembus_aoa_g160_compact,hold_slack_ns,0.065868
nembus_aoa_g160_compact,max_delays_ns,24
nembus_aoa_g160_compact,period_ns,6.25
nembus_aoa_g160_compact,power_mw,46.2807
nembus_aoa_g160_compact,setup_slack_ns,0.317685
nembus_aoa_g160_compact,synth_cells,29427
nembus_aoa_g160_compact,timed_endpoints,28852
nembus_aoa_g160_compact,wire_length_um,1.85034e+06
nembus_aoa_g160_eco2,bench_scan_cycles,16384
nembus_aoa_g160_eco2,cell_area_um2,553704
nembus_aoa_g160_eco2,core_area_um2,1.50207e+06
nembus_aoa_g160_eco2,die_area_um2,1.52116e+06
nembus_aoa_g160_eco2,excepted_endpoints,4218
nembus_aoa_g160_eco2,exceptions,12
nembus_aoa_g160_eco2,hold_slack_ns,0.069745
nembus_aoa_g160_eco2,max_delays_ns,24
nembus_aoa_g160_eco2,period_ns,6.25
nembus_aoa_g160_eco2,power_mw,53.9736
nembus_aoa_g160_eco2,setup_slack_ns,0.407725
nembus_aoa_g160_eco2,synth_cells,29595
nembus_aoa_g160_eco2,timed_endpoints,28861
nembus_aoa_g160_eco2,wire_length_um,1.88196e+06
nembus_aoa_g160_power,bench_scan_cycles,16384
nembus_aoa_g160_power,cell_area_um2,553653
nembus_aoa_g160_power,core_area_um2,1.50207e+06
nembus_aoa_g160_power,die_area_um2,1.52116e+06
nembus_aoa_g160_power,excepted_endpoints,4190
nembus_aoa_g160_power,exceptions,12
nembus_aoa_g160_power,hold_slack_ns,0.109388
nembus_aoa_g160_power,max_delays_ns,24
nembus_aoa_g160_power,period_ns,6.25
nembus_aoa_g160_power,power_mw,46.6727
nembus_aoa_g160_power,setup_slack_ns,0.347543
nembus_aoa_g160_power,synth_cells,29427
nembus_aoa_g160_power,timed_endpoints,28852
nembus_aoa_g160_power,wire_length_um,1.86676e+06
nembus_aoa_g160_respin,bench_scan_cycles,16384
nembus_aoa_g160_respin,cell_area_um2,555631
nembus_aoa_g160_respin,core_area_um2,1.50207e+06
nembus_aoa_g160_respin,die_area_um2,1.52116e+06
nembus_aoa_g160_respin,excepted_endpoints,4186
nembus_aoa_g160_respin,exceptions,12
nembus_aoa_g160_respin,hold_slack_ns,0.083101
nembus_aoa_g160_respin,max_delays_ns,24
nembus_aoa_g160_respin,period_ns,6.25
nembus_aoa_g160_respin,power_mw,54.2406
nembus_aoa_g160_respin,setup_slack_ns,0.365385
nembus_aoa_g160_respin,synth_cells,29536
nembus_aoa_g160_respin,timed_endpoints,28813
nembus_aoa_g160_respin,wire_length_um,1.89699e+06
nembus_aoa_g160_spares,bench_scan_cycles,16384
nembus_aoa_g160_spares,cell_area_um2,553704
nembus_aoa_g160_spares,core_area_um2,1.50207e+06
nembus_aoa_g160_spares,die_area_um2,1.52116e+06
nembus_aoa_g160_spares,excepted_endpoints,4214
nembus_aoa_g160_spares,exceptions,12
nembus_aoa_g160_spares,hold_slack_ns,0.069714
nembus_aoa_g160_spares,max_delays_ns,24
nembus_aoa_g160_spares,period_ns,6.25
nembus_aoa_g160_spares,power_mw,53.9717
nembus_aoa_g160_spares,setup_slack_ns,0.407725
nembus_aoa_g160_spares,synth_cells,29511
nembus_aoa_g160_spares,timed_endpoints,28861
nembus_aoa_g160_spares,wire_length_um,1.88077e+06
nembus_aoa_g160_test_bus,bench_scan_cycles,16384
nembus_aoa_g160_test_bus,cell_area_um2,557180
nembus_aoa_g160_test_bus,core_area_um2,1.28198e+06
nembus_aoa_g160_test_bus,die_area_um2,1.29969e+06
nembus_aoa_g160_test_bus,excepted_endpoints,4178
nembus_aoa_g160_test_bus,exceptions,12
nembus_aoa_g160_test_bus,hold_slack_ns,0.083101
nembus_aoa_g160_test_bus,max_delays_ns,24
nembus_aoa_g160_test_bus,period_ns,6.25
nembus_aoa_g160_test_bus,power_mw,46.5964
nembus_aoa_g160_test_bus,setup_slack_ns,0.373737
nembus_aoa_g160_test_bus,synth_cells,29456
nembus_aoa_g160_test_bus,timed_endpoints,28849
nembus_aoa_g160_test_bus,wire_length_um,1.83372e+06
