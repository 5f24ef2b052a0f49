name,figure,value
pebble_ulfe,bench_sustained_msps,491.52
pebble_ulfe,cell_area_um2,15666.9
pebble_ulfe,core_area_um2,47552
pebble_ulfe,die_area_um2,50162.9
pebble_ulfe,excepted_endpoints,1160
pebble_ulfe,exceptions,23
pebble_ulfe,hold_slack_ns,0.00239
pebble_ulfe,max_delays_ns,0.8889
pebble_ulfe,multicycles,3
pebble_ulfe,period_ns,0.888889
pebble_ulfe,power_mw,84.1386
pebble_ulfe,setup_slack_ns,0.006953
pebble_ulfe,synth_cells,104612
pebble_ulfe,timed_endpoints,77208
pebble_ulfe,wire_length_um,806468
