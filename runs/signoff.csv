name,figure,value
elgafar_cre-base,bench_capture_cycles,261
elgafar_cre-base,bench_log_samples_per_kcycle,280
elgafar_cre-base,bench_replay_gap_cycles,0
elgafar_cre-base,bench_restore_cycles,263
elgafar_cre-base,bench_upset_to_restore_cycles,8
elgafar_cre-base,cell_area_um2,476901
elgafar_cre-base,core_area_um2,2.05352e+06
elgafar_cre-base,die_area_um2,2.11639e+06
elgafar_cre-base,excepted_endpoints,6586
elgafar_cre-base,exceptions,20
elgafar_cre-base,hold_slack_ns,0.058548
elgafar_cre-base,max_delays_ns,7.5
elgafar_cre-base,period_ns,7.5
elgafar_cre-base,power_mw,32.9192
elgafar_cre-base,setup_slack_ns,0.575148
elgafar_cre-base,synth_cells,18845
elgafar_cre-base,timed_endpoints,29310
elgafar_cre-base,wire_length_um,2.382e+06
elgafar_cre-base-150,bench_capture_cycles,261
elgafar_cre-base-150,bench_injections_after_cancel,0
elgafar_cre-base-150,bench_late_rollback_lost_samples,0
elgafar_cre-base-150,bench_log_samples_per_kcycle,274
elgafar_cre-base-150,bench_replay_gap_cycles,0
elgafar_cre-base-150,bench_restore_cycles,263
elgafar_cre-base-150,bench_upset_to_restore_cycles,8
elgafar_cre-base-150,cell_area_um2,517512
elgafar_cre-base-150,core_area_um2,2.05352e+06
elgafar_cre-base-150,die_area_um2,2.11639e+06
elgafar_cre-base-150,excepted_endpoints,6604
elgafar_cre-base-150,exceptions,20
elgafar_cre-base-150,hold_slack_ns,0.064994
elgafar_cre-base-150,max_delays_ns,6.66667
elgafar_cre-base-150,period_ns,6.66667
elgafar_cre-base-150,power_mw,36.8134
elgafar_cre-base-150,setup_slack_ns,0.509509
elgafar_cre-base-150,synth_cells,18867
elgafar_cre-base-150,timed_endpoints,29334
elgafar_cre-base-150,wire_length_um,2.35211e+06
elgafar_cre-base-eco1,bench_capture_cycles,261
elgafar_cre-base-eco1,bench_injections_after_cancel,0
elgafar_cre-base-eco1,bench_late_rollback_lost_samples,0
elgafar_cre-base-eco1,bench_log_samples_per_kcycle,280
elgafar_cre-base-eco1,bench_replay_gap_cycles,0
elgafar_cre-base-eco1,bench_restore_cycles,263
elgafar_cre-base-eco1,bench_upset_to_restore_cycles,8
elgafar_cre-base-eco1,cell_area_um2,478252
elgafar_cre-base-eco1,core_area_um2,2.05352e+06
elgafar_cre-base-eco1,die_area_um2,2.11639e+06
elgafar_cre-base-eco1,excepted_endpoints,6604
elgafar_cre-base-eco1,exceptions,20
elgafar_cre-base-eco1,hold_slack_ns,0.058548
elgafar_cre-base-eco1,max_delays_ns,7.5
elgafar_cre-base-eco1,period_ns,7.5
elgafar_cre-base-eco1,power_mw,32.9735
elgafar_cre-base-eco1,setup_slack_ns,0.567092
elgafar_cre-base-eco1,synth_cells,18836
elgafar_cre-base-eco1,timed_endpoints,29334
elgafar_cre-base-eco1,wire_length_um,2.40614e+06
elgafar_cre-base-eco2,bench_capture_cycles,261
elgafar_cre-base-eco2,bench_injections_after_cancel,0
elgafar_cre-base-eco2,bench_late_rollback_lost_samples,0
elgafar_cre-base-eco2,bench_log_samples_per_kcycle,280
elgafar_cre-base-eco2,bench_replay_gap_cycles,0
elgafar_cre-base-eco2,bench_restore_cycles,263
elgafar_cre-base-eco2,bench_upset_to_restore_cycles,8
elgafar_cre-base-eco2,cell_area_um2,498278
elgafar_cre-base-eco2,core_area_um2,2.05352e+06
elgafar_cre-base-eco2,die_area_um2,2.11639e+06
elgafar_cre-base-eco2,excepted_endpoints,5986
elgafar_cre-base-eco2,exceptions,18
elgafar_cre-base-eco2,hold_slack_ns,0.03822
elgafar_cre-base-eco2,max_delays_ns,7.5
elgafar_cre-base-eco2,period_ns,7.5
elgafar_cre-base-eco2,power_mw,30.6191
elgafar_cre-base-eco2,setup_slack_ns,0.242457
elgafar_cre-base-eco2,synth_cells,18625
elgafar_cre-base-eco2,timed_endpoints,29353
elgafar_cre-base-eco2,wire_length_um,2.37498e+06
elgafar_cre-base-eco3,bench_capture_cycles,261
elgafar_cre-base-eco3,bench_injections_after_cancel,0
elgafar_cre-base-eco3,bench_late_rollback_lost_samples,0
elgafar_cre-base-eco3,bench_log_samples_per_kcycle,280
elgafar_cre-base-eco3,bench_reload_ready_cycles,8
elgafar_cre-base-eco3,bench_replay_gap_cycles,0
elgafar_cre-base-eco3,bench_restore_cycles,263
elgafar_cre-base-eco3,bench_upset_to_restore_cycles,8
elgafar_cre-base-eco3,cell_area_um2,499998
elgafar_cre-base-eco3,core_area_um2,2.05352e+06
elgafar_cre-base-eco3,die_area_um2,2.11639e+06
elgafar_cre-base-eco3,excepted_endpoints,5990
elgafar_cre-base-eco3,exceptions,18
elgafar_cre-base-eco3,hold_slack_ns,0.043974
elgafar_cre-base-eco3,max_delays_ns,7.5
elgafar_cre-base-eco3,period_ns,7.5
elgafar_cre-base-eco3,power_mw,30.6256
elgafar_cre-base-eco3,setup_slack_ns,0.117207
elgafar_cre-base-eco3,synth_cells,18647
elgafar_cre-base-eco3,timed_endpoints,29362
elgafar_cre-base-eco3,wire_length_um,2.47344e+06
elgafar_cre-base-lp,bench_capture_cycles,261
elgafar_cre-base-lp,bench_injections_after_cancel,0
elgafar_cre-base-lp,bench_late_rollback_lost_samples,0
elgafar_cre-base-lp,bench_log_samples_per_kcycle,280
elgafar_cre-base-lp,bench_replay_gap_cycles,0
elgafar_cre-base-lp,bench_restore_cycles,263
elgafar_cre-base-lp,bench_upset_to_restore_cycles,8
elgafar_cre-base-lp,cell_area_um2,498113
elgafar_cre-base-lp,core_area_um2,2.05352e+06
elgafar_cre-base-lp,die_area_um2,2.11639e+06
elgafar_cre-base-lp,excepted_endpoints,6604
elgafar_cre-base-lp,exceptions,20
elgafar_cre-base-lp,hold_slack_ns,0.068692
elgafar_cre-base-lp,max_delays_ns,7.5
elgafar_cre-base-lp,period_ns,7.5
elgafar_cre-base-lp,power_mw,30.8085
elgafar_cre-base-lp,setup_slack_ns,0.199879
elgafar_cre-base-lp,synth_cells,18621
elgafar_cre-base-lp,timed_endpoints,29334
elgafar_cre-base-lp,wire_length_um,2.37291e+06
elgafar_cre-base-spare,bench_capture_cycles,261
elgafar_cre-base-spare,bench_injections_after_cancel,0
elgafar_cre-base-spare,bench_late_rollback_lost_samples,0
elgafar_cre-base-spare,bench_log_samples_per_kcycle,280
elgafar_cre-base-spare,bench_replay_gap_cycles,0
elgafar_cre-base-spare,bench_restore_cycles,263
elgafar_cre-base-spare,bench_upset_to_restore_cycles,8
elgafar_cre-base-spare,cell_area_um2,497318
elgafar_cre-base-spare,core_area_um2,2.05352e+06
elgafar_cre-base-spare,die_area_um2,2.11639e+06
elgafar_cre-base-spare,excepted_endpoints,6604
elgafar_cre-base-spare,exceptions,20
elgafar_cre-base-spare,hold_slack_ns,0.06039
elgafar_cre-base-spare,max_delays_ns,7.5
elgafar_cre-base-spare,period_ns,7.5
elgafar_cre-base-spare,power_mw,32.9918
elgafar_cre-base-spare,setup_slack_ns,0.545507
elgafar_cre-base-spare,synth_cells,18836
elgafar_cre-base-spare,timed_endpoints,29334
elgafar_cre-base-spare,wire_length_um,2.42961e+06
elgafar_cre-final,bench_capture_cycles,261
elgafar_cre-final,bench_log_samples_per_kcycle,259
elgafar_cre-final,bench_replay_gap_cycles,0
elgafar_cre-final,bench_restore_cycles,263
elgafar_cre-final,bench_upset_to_restore_cycles,8
elgafar_cre-final,bench_verify_cycles,264
elgafar_cre-final,cell_area_um2,482220
elgafar_cre-final,core_area_um2,2.05352e+06
elgafar_cre-final,die_area_um2,2.11639e+06
elgafar_cre-final,excepted_endpoints,6786
elgafar_cre-final,exceptions,20
elgafar_cre-final,hold_slack_ns,0.073518
elgafar_cre-final,max_delays_ns,7.5
elgafar_cre-final,period_ns,7.5
elgafar_cre-final,power_mw,43.4427
elgafar_cre-final,setup_slack_ns,0.232283
elgafar_cre-final,synth_cells,19046
elgafar_cre-final,timed_endpoints,29736
elgafar_cre-final,wire_length_um,2.49417e+06
elgafar_cre-final-150,bench_capture_cycles,261
elgafar_cre-final-150,bench_injections_after_cancel,0
elgafar_cre-final-150,bench_late_rollback_lost_samples,0
elgafar_cre-final-150,bench_log_samples_per_kcycle,260
elgafar_cre-final-150,bench_replay_gap_cycles,0
elgafar_cre-final-150,bench_restore_cycles,263
elgafar_cre-final-150,bench_upset_to_restore_cycles,8
elgafar_cre-final-150,bench_verify_cycles,264
elgafar_cre-final-150,cell_area_um2,525583
elgafar_cre-final-150,core_area_um2,2.05352e+06
elgafar_cre-final-150,die_area_um2,2.11639e+06
elgafar_cre-final-150,excepted_endpoints,6804
elgafar_cre-final-150,exceptions,20
elgafar_cre-final-150,hold_slack_ns,0.063622
elgafar_cre-final-150,max_delays_ns,6.66667
elgafar_cre-final-150,period_ns,6.66667
elgafar_cre-final-150,power_mw,48.8623
elgafar_cre-final-150,setup_slack_ns,0.292691
elgafar_cre-final-150,synth_cells,19099
elgafar_cre-final-150,timed_endpoints,29760
elgafar_cre-final-150,wire_length_um,2.43152e+06
elgafar_cre-final-eco1,bench_capture_cycles,261
elgafar_cre-final-eco1,bench_injections_after_cancel,0
elgafar_cre-final-eco1,bench_late_rollback_lost_samples,0
elgafar_cre-final-eco1,bench_log_samples_per_kcycle,259
elgafar_cre-final-eco1,bench_replay_gap_cycles,0
elgafar_cre-final-eco1,bench_restore_cycles,263
elgafar_cre-final-eco1,bench_upset_to_restore_cycles,8
elgafar_cre-final-eco1,bench_verify_cycles,264
elgafar_cre-final-eco1,cell_area_um2,482910
elgafar_cre-final-eco1,core_area_um2,2.05352e+06
elgafar_cre-final-eco1,die_area_um2,2.11639e+06
elgafar_cre-final-eco1,excepted_endpoints,6804
elgafar_cre-final-eco1,exceptions,20
elgafar_cre-final-eco1,hold_slack_ns,0.073549
elgafar_cre-final-eco1,max_delays_ns,7.5
elgafar_cre-final-eco1,period_ns,7.5
elgafar_cre-final-eco1,power_mw,43.4643
elgafar_cre-final-eco1,setup_slack_ns,0.233302
elgafar_cre-final-eco1,synth_cells,19073
elgafar_cre-final-eco1,timed_endpoints,29760
elgafar_cre-final-eco1,wire_length_um,2.506e+06
elgafar_cre-final-eco2,bench_capture_cycles,261
elgafar_cre-final-eco2,bench_injections_after_cancel,0
elgafar_cre-final-eco2,bench_late_rollback_lost_samples,0
elgafar_cre-final-eco2,bench_log_samples_per_kcycle,259
elgafar_cre-final-eco2,bench_replay_gap_cycles,0
elgafar_cre-final-eco2,bench_restore_cycles,263
elgafar_cre-final-eco2,bench_upset_to_restore_cycles,8
elgafar_cre-final-eco2,bench_verify_cycles,264
elgafar_cre-final-eco2,cell_area_um2,508812
elgafar_cre-final-eco2,core_area_um2,2.05352e+06
elgafar_cre-final-eco2,die_area_um2,2.11639e+06
elgafar_cre-final-eco2,excepted_endpoints,6186
elgafar_cre-final-eco2,exceptions,18
elgafar_cre-final-eco2,hold_slack_ns,0.073355
elgafar_cre-final-eco2,max_delays_ns,7.5
elgafar_cre-final-eco2,period_ns,7.5
elgafar_cre-final-eco2,power_mw,40.4365
elgafar_cre-final-eco2,setup_slack_ns,0.045788
elgafar_cre-final-eco2,synth_cells,18922
elgafar_cre-final-eco2,timed_endpoints,29779
elgafar_cre-final-eco2,wire_length_um,2.42236e+06
elgafar_cre-final-eco3,bench_capture_cycles,261
elgafar_cre-final-eco3,bench_injections_after_cancel,0
elgafar_cre-final-eco3,bench_late_rollback_lost_samples,0
elgafar_cre-final-eco3,bench_log_samples_per_kcycle,259
elgafar_cre-final-eco3,bench_reload_ready_cycles,8
elgafar_cre-final-eco3,bench_replay_gap_cycles,0
elgafar_cre-final-eco3,bench_restore_cycles,263
elgafar_cre-final-eco3,bench_upset_to_restore_cycles,8
elgafar_cre-final-eco3,bench_verify_cycles,264
elgafar_cre-final-eco3,cell_area_um2,508752
elgafar_cre-final-eco3,core_area_um2,2.05352e+06
elgafar_cre-final-eco3,die_area_um2,2.11639e+06
elgafar_cre-final-eco3,excepted_endpoints,6190
elgafar_cre-final-eco3,exceptions,18
elgafar_cre-final-eco3,hold_slack_ns,0.039962
elgafar_cre-final-eco3,max_delays_ns,7.5
elgafar_cre-final-eco3,period_ns,7.5
elgafar_cre-final-eco3,power_mw,40.4863
elgafar_cre-final-eco3,setup_slack_ns,0.361419
elgafar_cre-final-eco3,synth_cells,18881
elgafar_cre-final-eco3,timed_endpoints,29788
elgafar_cre-final-eco3,wire_length_um,2.42796e+06
elgafar_cre-final-lp,bench_capture_cycles,261
elgafar_cre-final-lp,bench_injections_after_cancel,0
elgafar_cre-final-lp,bench_late_rollback_lost_samples,0
elgafar_cre-final-lp,bench_log_samples_per_kcycle,259
elgafar_cre-final-lp,bench_replay_gap_cycles,0
elgafar_cre-final-lp,bench_restore_cycles,263
elgafar_cre-final-lp,bench_upset_to_restore_cycles,8
elgafar_cre-final-lp,bench_verify_cycles,264
elgafar_cre-final-lp,cell_area_um2,505421
elgafar_cre-final-lp,core_area_um2,2.05352e+06
elgafar_cre-final-lp,die_area_um2,2.11639e+06
elgafar_cre-final-lp,excepted_endpoints,6804
elgafar_cre-final-lp,exceptions,20
elgafar_cre-final-lp,hold_slack_ns,0.0744
elgafar_cre-final-lp,max_delays_ns,7.5
elgafar_cre-final-lp,period_ns,7.5
elgafar_cre-final-lp,power_mw,40.2797
elgafar_cre-final-lp,setup_slack_ns,0.548244
elgafar_cre-final-lp,synth_cells,18840
elgafar_cre-final-lp,timed_endpoints,29760
elgafar_cre-final-lp,wire_length_um,2.42213e+06
elgafar_cre-final-spare,bench_capture_cycles,261
elgafar_cre-final-spare,bench_injections_after_cancel,0
elgafar_cre-final-spare,bench_late_rollback_lost_samples,0
elgafar_cre-final-spare,bench_log_samples_per_kcycle,259
elgafar_cre-final-spare,bench_replay_gap_cycles,0
elgafar_cre-final-spare,bench_restore_cycles,263
elgafar_cre-final-spare,bench_upset_to_restore_cycles,8
elgafar_cre-final-spare,bench_verify_cycles,264
elgafar_cre-final-spare,cell_area_um2,503264
elgafar_cre-final-spare,core_area_um2,2.05352e+06
elgafar_cre-final-spare,die_area_um2,2.11639e+06
elgafar_cre-final-spare,excepted_endpoints,6804
elgafar_cre-final-spare,exceptions,20
elgafar_cre-final-spare,hold_slack_ns,0.077456
elgafar_cre-final-spare,max_delays_ns,7.5
elgafar_cre-final-spare,period_ns,7.5
elgafar_cre-final-spare,power_mw,43.4896
elgafar_cre-final-spare,setup_slack_ns,0.234975
elgafar_cre-final-spare,synth_cells,19073
elgafar_cre-final-spare,timed_endpoints,29760
elgafar_cre-final-spare,wire_length_um,2.5357e+06
