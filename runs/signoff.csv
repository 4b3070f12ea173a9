name,figure,value
deq_node,bench_subcarrier_cycles,128
deq_node,cell_area_um2,5992.06
deq_node,core_area_um2,18440.3
deq_node,die_area_um2,19360.4
deq_node,excepted_endpoints,0
deq_node,exceptions,4
deq_node,hold_slack_ns,0.003498
deq_node,node_aspect,1.7004
deq_node,period_ns,0.9042
deq_node,power_mw,40.8366
deq_node,setup_slack_ns,0.011215
deq_node,synth_cells,45102
deq_node,timed_endpoints,15460
deq_node,wire_length_um,203859
deq_node_bist_end,bench_subcarrier_cycles,128
deq_node_bist_end,cell_area_um2,5998.34
deq_node_bist_end,core_area_um2,18440.3
deq_node_bist_end,die_area_um2,19360.4
deq_node_bist_end,excepted_endpoints,0
deq_node_bist_end,exceptions,4
deq_node_bist_end,hold_slack_ns,0.003597
deq_node_bist_end,node_aspect,1.7004
deq_node_bist_end,period_ns,0.9042
deq_node_bist_end,power_mw,40.8544
deq_node_bist_end,setup_slack_ns,0.011038
deq_node_bist_end,synth_cells,45306
deq_node_bist_end,timed_endpoints,15500
deq_node_bist_end,wire_length_um,204203
deq_node_rpwr_hold,bench_subcarrier_cycles,128
deq_node_rpwr_hold,cell_area_um2,5998.34
deq_node_rpwr_hold,core_area_um2,18440.3
deq_node_rpwr_hold,die_area_um2,19360.4
deq_node_rpwr_hold,excepted_endpoints,0
deq_node_rpwr_hold,exceptions,4
deq_node_rpwr_hold,hold_slack_ns,0.003597
deq_node_rpwr_hold,node_aspect,1.7004
deq_node_rpwr_hold,period_ns,0.9042
deq_node_rpwr_hold,power_mw,40.8544
deq_node_rpwr_hold,setup_slack_ns,0.011038
deq_node_rpwr_hold,synth_cells,45306
deq_node_rpwr_hold,timed_endpoints,15500
deq_node_rpwr_hold,wire_length_um,204203
deq_top,bench_subcarrier_cycles,128
deq_top,cell_area_um2,5160.24
deq_top,core_area_um2,210810
deq_top,die_area_um2,213125
deq_top,excepted_endpoints,352
deq_top,exceptions,10
deq_top,hold_slack_ns,0.006266
deq_top,max_delays_ns,0.9042
deq_top,period_ns,0.9042
deq_top,power_mw,331.898
deq_top,setup_slack_ns,0.006824
deq_top,subcarriers_per_us,8.64
deq_top,synth_cells,23591
deq_top,timed_endpoints,36074
deq_top,wire_length_um,765109
deq_top_bist_end,bench_subcarrier_cycles,128
deq_top_bist_end,cell_area_um2,5169.92
deq_top_bist_end,core_area_um2,210810
deq_top_bist_end,die_area_um2,213125
deq_top_bist_end,excepted_endpoints,352
deq_top_bist_end,exceptions,10
deq_top_bist_end,hold_slack_ns,0.005145
deq_top_bist_end,max_delays_ns,0.9042
deq_top_bist_end,period_ns,0.9042
deq_top_bist_end,power_mw,332.067
deq_top_bist_end,setup_slack_ns,0.01018
deq_top_bist_end,subcarriers_per_us,8.64
deq_top_bist_end,synth_cells,23651
deq_top_bist_end,timed_endpoints,36126
deq_top_bist_end,wire_length_um,765852
deq_top_rpwr_hold,bench_subcarrier_cycles,128
deq_top_rpwr_hold,cell_area_um2,5169.75
deq_top_rpwr_hold,core_area_um2,210810
deq_top_rpwr_hold,die_area_um2,213125
deq_top_rpwr_hold,excepted_endpoints,352
deq_top_rpwr_hold,exceptions,10
deq_top_rpwr_hold,hold_slack_ns,0.005779
deq_top_rpwr_hold,max_delays_ns,0.9042
deq_top_rpwr_hold,period_ns,0.9042
deq_top_rpwr_hold,power_mw,332.066
deq_top_rpwr_hold,setup_slack_ns,0.011701
deq_top_rpwr_hold,subcarriers_per_us,8.64
deq_top_rpwr_hold,synth_cells,23691
deq_top_rpwr_hold,timed_endpoints,36126
deq_top_rpwr_hold,wire_length_um,765760
