name,figure,value
macropixel_slice,bench_laser_period_cycles,48
macropixel_slice,bench_lost_updates,0
macropixel_slice,bench_updates_per_laser_period,32
macropixel_slice,cell_area_um2,182389
macropixel_slice,core_area_um2,329826
macropixel_slice,die_area_um2,342028
macropixel_slice,excepted_endpoints,0
macropixel_slice,exceptions,1
macropixel_slice,hold_slack_ns,0.055736
macropixel_slice,period_ns,13.333
macropixel_slice,power_mw,6.91393
macropixel_slice,setup_slack_ns,0.256613
macropixel_slice,synth_cells,20851
macropixel_slice,timed_endpoints,13328
macropixel_slice,wire_length_um,610763
macropixel_slice_eco,bench_laser_period_cycles,48
macropixel_slice_eco,bench_lost_updates,0
macropixel_slice_eco,bench_updates_per_laser_period,32
macropixel_slice_eco,cell_area_um2,210667
macropixel_slice_eco,core_area_um2,329826
macropixel_slice_eco,die_area_um2,342028
macropixel_slice_eco,excepted_endpoints,0
macropixel_slice_eco,exceptions,1
macropixel_slice_eco,hold_slack_ns,0.116396
macropixel_slice_eco,period_ns,13.333
macropixel_slice_eco,power_mw,7.12955
macropixel_slice_eco,setup_slack_ns,0.556875
macropixel_slice_eco,synth_cells,23473
macropixel_slice_eco,timed_endpoints,13353
macropixel_slice_eco,wire_length_um,1.04862e+06
macropixel_slice_metal,bench_laser_period_cycles,48
macropixel_slice_metal,bench_lost_updates,0
macropixel_slice_metal,bench_updates_per_laser_period,32
macropixel_slice_metal,cell_area_um2,215121
macropixel_slice_metal,core_area_um2,329826
macropixel_slice_metal,die_area_um2,342028
macropixel_slice_metal,excepted_endpoints,0
macropixel_slice_metal,exceptions,1
macropixel_slice_metal,hold_slack_ns,0.116014
macropixel_slice_metal,period_ns,13.333
macropixel_slice_metal,power_mw,7.19287
macropixel_slice_metal,setup_slack_ns,0.554088
macropixel_slice_metal,synth_cells,23526
macropixel_slice_metal,timed_endpoints,13369
macropixel_slice_metal,wire_length_um,1.07844e+06
macropixel_slice_respin,bench_laser_period_cycles,48
macropixel_slice_respin,bench_lost_updates,0
macropixel_slice_respin,bench_updates_per_laser_period,32
macropixel_slice_respin,cell_area_um2,215136
macropixel_slice_respin,core_area_um2,329826
macropixel_slice_respin,die_area_um2,342028
macropixel_slice_respin,excepted_endpoints,0
macropixel_slice_respin,exceptions,1
macropixel_slice_respin,hold_slack_ns,0.11604
macropixel_slice_respin,period_ns,13.333
macropixel_slice_respin,power_mw,7.19261
macropixel_slice_respin,setup_slack_ns,0.552082
macropixel_slice_respin,synth_cells,23526
macropixel_slice_respin,timed_endpoints,13369
macropixel_slice_respin,wire_length_um,1.07808e+06
macropixel_slice_spare,bench_laser_period_cycles,48
macropixel_slice_spare,bench_lost_updates,0
macropixel_slice_spare,bench_updates_per_laser_period,32
macropixel_slice_spare,cell_area_um2,215121
macropixel_slice_spare,core_area_um2,329826
macropixel_slice_spare,die_area_um2,342028
macropixel_slice_spare,excepted_endpoints,0
macropixel_slice_spare,exceptions,1
macropixel_slice_spare,hold_slack_ns,0.116192
macropixel_slice_spare,period_ns,13.333
macropixel_slice_spare,power_mw,7.13403
macropixel_slice_spare,setup_slack_ns,0.553464
macropixel_slice_spare,synth_cells,23473
macropixel_slice_spare,timed_endpoints,13353
macropixel_slice_spare,wire_length_um,1.05766e+06
tdc_readout,bench_laser_period_cycles,48
tdc_readout,bench_lost_updates,0
tdc_readout,bench_updates_per_laser_period,32
tdc_readout,cell_area_um2,230964
tdc_readout,core_area_um2,4.98167e+06
tdc_readout,die_area_um2,5.016e+06
tdc_readout,excepted_endpoints,0
tdc_readout,exceptions,1
tdc_readout,hold_slack_ns,0.096432
tdc_readout,period_ns,13.333
tdc_readout,power_mw,125.224
tdc_readout,setup_slack_ns,1.1086
tdc_readout,synth_cells,13111
tdc_readout,timed_endpoints,20938
tdc_readout,wire_length_um,1.45382e+06
tdc_readout_eco,bench_laser_period_cycles,48
tdc_readout_eco,bench_lost_updates,0
tdc_readout_eco,bench_updates_per_laser_period,32
tdc_readout_eco,cell_area_um2,230964
tdc_readout_eco,core_area_um2,4.98167e+06
tdc_readout_eco,die_area_um2,5.016e+06
tdc_readout_eco,excepted_endpoints,0
tdc_readout_eco,exceptions,1
tdc_readout_eco,hold_slack_ns,0.096432
tdc_readout_eco,period_ns,13.333
tdc_readout_eco,power_mw,126.107
tdc_readout_eco,setup_slack_ns,0.509727
tdc_readout_eco,synth_cells,13111
tdc_readout_eco,timed_endpoints,20938
tdc_readout_eco,wire_length_um,1.45382e+06
tdc_readout_metal,bench_laser_period_cycles,48
tdc_readout_metal,bench_lost_updates,0
tdc_readout_metal,bench_updates_per_laser_period,32
tdc_readout_metal,cell_area_um2,235601
tdc_readout_metal,core_area_um2,4.98167e+06
tdc_readout_metal,die_area_um2,5.016e+06
tdc_readout_metal,excepted_endpoints,0
tdc_readout_metal,exceptions,1
tdc_readout_metal,hold_slack_ns,0.096657
tdc_readout_metal,period_ns,13.333
tdc_readout_metal,power_mw,126.363
tdc_readout_metal,setup_slack_ns,0.501157
tdc_readout_metal,synth_cells,13111
tdc_readout_metal,timed_endpoints,20938
tdc_readout_metal,wire_length_um,1.45735e+06
tdc_readout_respin,bench_laser_period_cycles,48
tdc_readout_respin,bench_lost_updates,0
tdc_readout_respin,bench_updates_per_laser_period,32
tdc_readout_respin,cell_area_um2,235601
tdc_readout_respin,core_area_um2,4.98167e+06
tdc_readout_respin,die_area_um2,5.016e+06
tdc_readout_respin,excepted_endpoints,0
tdc_readout_respin,exceptions,1
tdc_readout_respin,hold_slack_ns,0.096657
tdc_readout_respin,period_ns,13.333
tdc_readout_respin,power_mw,126.362
tdc_readout_respin,setup_slack_ns,0.501157
tdc_readout_respin,synth_cells,13111
tdc_readout_respin,timed_endpoints,20938
tdc_readout_respin,wire_length_um,1.45735e+06
tdc_readout_spare,bench_laser_period_cycles,48
tdc_readout_spare,bench_lost_updates,0
tdc_readout_spare,bench_updates_per_laser_period,32
tdc_readout_spare,cell_area_um2,235601
tdc_readout_spare,core_area_um2,4.98167e+06
tdc_readout_spare,die_area_um2,5.016e+06
tdc_readout_spare,excepted_endpoints,0
tdc_readout_spare,exceptions,1
tdc_readout_spare,hold_slack_ns,0.096657
tdc_readout_spare,period_ns,13.333
tdc_readout_spare,power_mw,126.127
tdc_readout_spare,setup_slack_ns,0.503825
tdc_readout_spare,synth_cells,13111
tdc_readout_spare,timed_endpoints,20938
tdc_readout_spare,wire_length_um,1.45735e+06
