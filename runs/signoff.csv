name,figure,value
pep_beam,bench_recenter_cycles,163
pep_beam,cell_area_um2,135244
pep_beam,core_area_um2,373948
pep_beam,die_area_um2,391860
pep_beam,excepted_endpoints,0
pep_beam,exceptions,4
pep_beam,hold_slack_ns,0.108835
pep_beam,period_ns,7.1428
pep_beam,power_mw,6.24568
pep_beam,setup_slack_ns,0.995293
pep_beam,synth_cells,6515
pep_beam,timed_endpoints,4886
pep_beam,wire_length_um,311920
pep_chip,bench_throughput_mevents,100
pep_chip,cell_area_um2,973554
pep_chip,core_area_um2,3.45779e+06
pep_chip,die_area_um2,6.79078e+06
pep_chip,excepted_endpoints,1174
pep_chip,exceptions,24
pep_chip,hold_slack_ns,0.015093
pep_chip,max_delays_ns,7
pep_chip,multicycles,10
pep_chip,period_ns,7.1428
pep_chip,power_mw,57.2566
pep_chip,setup_slack_ns,0.059192
pep_chip,synth_cells,37087
pep_chip,timed_endpoints,32110
pep_chip,wire_length_um,2.71205e+06
