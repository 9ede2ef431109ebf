name,figure,value
quinag_pic,bench_latency_samples,10240
quinag_pic,bench_slot_cycles,48109
quinag_pic,cell_area_um2,640044
quinag_pic,core_area_um2,3.40151e+06
quinag_pic,die_area_um2,3.48079e+06
quinag_pic,excepted_endpoints,2848
quinag_pic,exceptions,8
quinag_pic,hold_slack_ns,0.060524
quinag_pic,max_delays_ns,25
quinag_pic,period_ns,11.111
quinag_pic,power_mw,43.8477
quinag_pic,setup_slack_ns,1.73329
quinag_pic,synth_cells,30991
quinag_pic,timed_endpoints,25678
quinag_pic,wire_length_um,2.41203e+06
quinag_pic_edch,bench_latency_samples,10240
quinag_pic_edch,bench_slot_cycles,48109
quinag_pic_edch,cell_area_um2,698798
quinag_pic_edch,core_area_um2,3.40151e+06
quinag_pic_edch,die_area_um2,3.48079e+06
quinag_pic_edch,excepted_endpoints,2924
quinag_pic_edch,exceptions,8
quinag_pic_edch,hold_slack_ns,0.062897
quinag_pic_edch,max_delays_ns,25
quinag_pic_edch,period_ns,11.111
quinag_pic_edch,power_mw,45.2399
quinag_pic_edch,setup_slack_ns,1.08654
quinag_pic_edch,synth_cells,35280
quinag_pic_edch,timed_endpoints,27370
quinag_pic_edch,wire_length_um,2.61672e+06
quinag_pic_edch_lp,bench_latency_samples,10240
quinag_pic_edch_lp,bench_slot_cycles,48109
quinag_pic_edch_lp,cell_area_um2,700367
quinag_pic_edch_lp,core_area_um2,3.40151e+06
quinag_pic_edch_lp,die_area_um2,3.48079e+06
quinag_pic_edch_lp,excepted_endpoints,2934
quinag_pic_edch_lp,exceptions,8
quinag_pic_edch_lp,hold_slack_ns,0.06458
quinag_pic_edch_lp,logic_power_mw,17.1214
quinag_pic_edch_lp,max_delays_ns,25
quinag_pic_edch_lp,period_ns,11.111
quinag_pic_edch_lp,power_mw,40.8291
quinag_pic_edch_lp,setup_slack_ns,1.15648
quinag_pic_edch_lp,synth_cells,34325
quinag_pic_edch_lp,timed_endpoints,27448
quinag_pic_edch_lp,wire_length_um,2.79214e+06
quinag_pic_edch_mr1,bench_latency_samples,10240
quinag_pic_edch_mr1,bench_slot_cycles,48109
quinag_pic_edch_mr1,cell_area_um2,698798
quinag_pic_edch_mr1,core_area_um2,3.40151e+06
quinag_pic_edch_mr1,die_area_um2,3.48079e+06
quinag_pic_edch_mr1,excepted_endpoints,2928
quinag_pic_edch_mr1,exceptions,8
quinag_pic_edch_mr1,hold_slack_ns,0.062779
quinag_pic_edch_mr1,max_delays_ns,25
quinag_pic_edch_mr1,period_ns,11.111
quinag_pic_edch_mr1,power_mw,45.2541
quinag_pic_edch_mr1,setup_slack_ns,0.954487
quinag_pic_edch_mr1,synth_cells,35147
quinag_pic_edch_mr1,timed_endpoints,27382
quinag_pic_edch_mr1,wire_length_um,2.62696e+06
quinag_pic_lp,bench_latency_samples,10240
quinag_pic_lp,bench_slot_cycles,48109
quinag_pic_lp,cell_area_um2,635746
quinag_pic_lp,core_area_um2,3.40151e+06
quinag_pic_lp,die_area_um2,3.48079e+06
quinag_pic_lp,excepted_endpoints,2858
quinag_pic_lp,exceptions,8
quinag_pic_lp,hold_slack_ns,0.031749
quinag_pic_lp,logic_power_mw,15.7872
quinag_pic_lp,max_delays_ns,25
quinag_pic_lp,period_ns,11.111
quinag_pic_lp,power_mw,39.4832
quinag_pic_lp,setup_slack_ns,1.16142
quinag_pic_lp,synth_cells,30271
quinag_pic_lp,timed_endpoints,25756
quinag_pic_lp,wire_length_um,2.7489e+06
quinag_pic_mr1,bench_latency_samples,10240
quinag_pic_mr1,bench_slot_cycles,48109
quinag_pic_mr1,cell_area_um2,640044
quinag_pic_mr1,core_area_um2,3.40151e+06
quinag_pic_mr1,die_area_um2,3.48079e+06
quinag_pic_mr1,excepted_endpoints,2852
quinag_pic_mr1,exceptions,8
quinag_pic_mr1,hold_slack_ns,0.060524
quinag_pic_mr1,max_delays_ns,25
quinag_pic_mr1,period_ns,11.111
quinag_pic_mr1,power_mw,43.8631
quinag_pic_mr1,setup_slack_ns,1.74441
quinag_pic_mr1,synth_cells,30995
quinag_pic_mr1,timed_endpoints,25690
quinag_pic_mr1,wire_length_um,2.4221e+06
