name,figure,value
dholak_kvc,bench_adm_per_cycle,1
dholak_kvc,bench_desc_per_cycle,1
dholak_kvc,bench_reorder_adm_per_cycle,1
dholak_kvc,bench_reorder_desc_per_cycle,1
dholak_kvc,bench_reorder_res_updates_per_cycle,2
dholak_kvc,bench_res_updates_per_cycle,2
dholak_kvc,bench_resume_alone_desc_per_cycle,1
dholak_kvc,cell_area_um2,11157.9
dholak_kvc,core_area_um2,26859.9
dholak_kvc,die_area_um2,28294.6
dholak_kvc,excepted_endpoints,708
dholak_kvc,exceptions,22
dholak_kvc,hold_slack_ns,0.008207
dholak_kvc,max_delays_ns,1
dholak_kvc,period_ns,1
dholak_kvc,power_mw,58.7896
dholak_kvc,setup_slack_ns,0.148544
dholak_kvc,synth_cells,59435
dholak_kvc,timed_endpoints,150354
dholak_kvc,wire_length_um,491603
dholak_kvc_1200,bench_adm_per_cycle,1
dholak_kvc_1200,bench_desc_per_cycle,1
dholak_kvc_1200,bench_reorder_adm_per_cycle,1
dholak_kvc_1200,bench_reorder_desc_per_cycle,1
dholak_kvc_1200,bench_reorder_res_updates_per_cycle,2
dholak_kvc_1200,bench_res_updates_per_cycle,2
dholak_kvc_1200,bench_resume_alone_desc_per_cycle,1
dholak_kvc_1200,cell_area_um2,11157.9
dholak_kvc_1200,core_area_um2,26859.9
dholak_kvc_1200,die_area_um2,28294.6
dholak_kvc_1200,excepted_endpoints,708
dholak_kvc_1200,exceptions,22
dholak_kvc_1200,hold_slack_ns,0.008207
dholak_kvc_1200,max_delays_ns,0.833
dholak_kvc_1200,period_ns,0.833
dholak_kvc_1200,power_mw,70.009
dholak_kvc_1200,setup_slack_ns,0.012412
dholak_kvc_1200,synth_cells,59435
dholak_kvc_1200,timed_endpoints,150354
dholak_kvc_1200,wire_length_um,491603
