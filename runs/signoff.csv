name,figure,value
kimzeyite_ing,cell_area_um2,23164.5
kimzeyite_ing,core_area_um2,48115
kimzeyite_ing,die_area_um2,49087.2
kimzeyite_ing,excepted_endpoints,6
kimzeyite_ing,exceptions,7
kimzeyite_ing,hold_slack_ns,0.001235
kimzeyite_ing,max_delays_ns,1
kimzeyite_ing,period_ns,1
kimzeyite_ing,power_mw,210.894
kimzeyite_ing,setup_slack_ns,0.00323
kimzeyite_ing,synth_cells,138694
kimzeyite_ing,timed_endpoints,134883
kimzeyite_ing,wire_length_um,1.5504e+06
