name,figure,value
cgra_tile,cell_area_um2,3505.78
cgra_tile,core_area_um2,5715.36
cgra_tile,die_area_um2,6046.62
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,4
cgra_tile,hold_slack_ns,0.001279
cgra_tile,period_ns,1.0172
cgra_tile,power_mw,8.1177
cgra_tile,setup_slack_ns,0.021331
cgra_tile,synth_cells,22165
cgra_tile,timed_endpoints,15184
cgra_tile,wire_length_um,155598
