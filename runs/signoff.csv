name,figure,value
pebble_ulfe,bench_sustained_msps,491.52
pebble_ulfe,cell_area_um2,15676.3
pebble_ulfe,core_area_um2,47552
pebble_ulfe,die_area_um2,50162.9
pebble_ulfe,excepted_endpoints,1160
pebble_ulfe,exceptions,23
pebble_ulfe,hold_slack_ns,0.006045
pebble_ulfe,max_delays_ns,0.8889
pebble_ulfe,multicycles,3
pebble_ulfe,period_ns,0.888889
pebble_ulfe,power_mw,84.138
pebble_ulfe,setup_slack_ns,0.008587
pebble_ulfe,synth_cells,104612
pebble_ulfe,timed_endpoints,77208
pebble_ulfe,wire_length_um,806526
