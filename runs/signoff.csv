name,figure,value
pep_beam,bench_recenter_cycles,163
pep_beam,bench_selftest_cycles_beam,10256
pep_beam,bench_selftest_power_from_ns,10898.8
pep_beam,bench_selftest_power_to_ns,82012.5
pep_beam,cell_area_um2,149051
pep_beam,core_area_um2,396385
pep_beam,die_area_um2,413280
pep_beam,excepted_endpoints,0
pep_beam,exceptions,4
pep_beam,hold_slack_ns,0.091013
pep_beam,period_ns,7.1428
pep_beam,power_mw,6.32795
pep_beam,setup_slack_ns,0.80339
pep_beam,synth_cells,7465
pep_beam,timed_endpoints,5264
pep_beam,wire_length_um,359815
pep_chip,bench_selftest_cycles_chip,5140
pep_chip,bench_selftest_cycles_chip_stopped,5200
pep_chip,bench_selftest_power_from_ns,275603
pep_chip,bench_selftest_power_to_ns,310174
pep_chip,bench_throughput_mevents,100
pep_chip,cell_area_um2,1.06042e+06
pep_chip,core_area_um2,3.61973e+06
pep_chip,die_area_um2,6.99607e+06
pep_chip,excepted_endpoints,3160
pep_chip,exceptions,24
pep_chip,hold_slack_ns,0.053142
pep_chip,max_delays_ns,7
pep_chip,multicycles,10
pep_chip,period_ns,7.1428
pep_chip,power_mw,60.3155
pep_chip,setup_slack_ns,0.106397
pep_chip,synth_cells,40151
pep_chip,timed_endpoints,34075
pep_chip,wire_length_um,3.15479e+06
pep_chip_eco,bench_selftest_cycles_chip,5140
pep_chip_eco,bench_selftest_cycles_chip_stopped,5200
pep_chip_eco,bench_selftest_power_from_ns,275603
pep_chip_eco,bench_selftest_power_to_ns,310174
pep_chip_eco,bench_throughput_mevents,100
pep_chip_eco,cell_area_um2,1.05292e+06
pep_chip_eco,core_area_um2,3.63878e+06
pep_chip_eco,die_area_um2,7.02056e+06
pep_chip_eco,excepted_endpoints,3160
pep_chip_eco,exceptions,24
pep_chip_eco,hold_slack_ns,0.049589
pep_chip_eco,max_delays_ns,7
pep_chip_eco,multicycles,10
pep_chip_eco,period_ns,7.1428
pep_chip_eco,power_mw,58.9602
pep_chip_eco,setup_slack_ns,0.182717
pep_chip_eco,synth_cells,40151
pep_chip_eco,timed_endpoints,34073
pep_chip_eco,wire_length_um,3.15932e+06
