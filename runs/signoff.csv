name,figure,value
deq_node,bench_subcarrier_cycles,128
deq_node,cell_area_um2,5990.51
deq_node,core_area_um2,18440.3
deq_node,die_area_um2,19360.4
deq_node,excepted_endpoints,0
deq_node,exceptions,4
deq_node,hold_slack_ns,0.00518
deq_node,node_aspect,1.7004
deq_node,period_ns,0.9042
deq_node,power_mw,40.8084
deq_node,setup_slack_ns,0.012672
deq_node,synth_cells,45102
deq_node,timed_endpoints,15460
deq_node,wire_length_um,203758
