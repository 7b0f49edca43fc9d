run,level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cells,utilisation_pct,design_area_um2
lane_first_synthesis,rast_lane,2_floorplan,n/a,n/a,n/a,n/a,n/a,75107,50.0,555612
lane_first_placement,rast_lane,3_place,0.00,0.00,-0.12,0.194,n/a,74817,50.3,557670
lane_abc_default,rast_lane,3_place,-4.56,-1530.57,-0.19,0.194,n/a,48019,52.9,520360
top_first_floorplan,rast_top,2_floorplan,n/a,n/a,n/a,n/a,n/a,29995,44.0,7154564
top_placed_lane_view,rast_top,3_place,-2.68,n/a,-6.69,0.193,n/a,n/a,n/a,7225333
lane_six_stages,rast_lane,1_synth,n/a,n/a,n/a,n/a,n/a,54205,n/a,385587
stamped_chain,rast_lane,3_place,0.00,0.00,-0.01,0.193,n/a,54133,49.9,454587
stamped_chain,rast_lane,4_cts,0.00,0.00,0.05,n/a,n/a,n/a,n/a,495265
stamped_chain,rast_top,3_place,-0.45,-5.40,-0.90,0.193,n/a,32134,44.5,6420595
check_floorplan_shifted_sram,rast_top,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
check_floorplan_supply,rast_lane,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
check_floorplan_supply,rast_top,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
lane_abc_speed,rast_lane,3_place,-0.32,-1.94,-0.28,0.195,n/a,26726,50.0,413234
lane_abc_speed,rast_lane,4_cts,0.00,0.00,0.05,n/a,n/a,28942,55.1,452529
lane_abc_speed_no_adders,rast_lane,3_place,-1.61,-100.91,-0.21,0.193,n/a,36842,51.1,447892
top_elevation_register,rast_top,3_place,0.00,0.00,-0.82,0.193,n/a,31816,44.5,6083848
top_abc_speed,rast_top,3_place,-1.90,-21.19,-0.81,0.194,n/a,24119,44.5,6084100
check_floorplan_macro_faults,rast_top,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
ci_clean_build,rast_lane,3_3_place_gp,n/a,n/a,n/a,0.195,n/a,26726,50.0,413234
lane_first_route,rast_lane,5_1_grt,-0.12,-0.46,0.05,0,n/a,28960,56.9,454976
lane_first_route,rast_lane,6_final,0.00,0.00,0.04,n/a,0,29661,57.1,456731
lane_route_margins,rast_lane,5_1_grt,-0.12,-0.58,0.05,0,n/a,28970,56.9,455270
lane_route_margins,rast_lane,6_final,0.00,0.00,0.04,n/a,0,29619,57.1,456894
lane_full_pass,rast_lane,5_1_grt,-0.05,-0.10,0.05,0,n/a,n/a,n/a,n/a
lane_full_pass,rast_lane,6_final,0.19,0.00,0.03,n/a,0,31676,59.1,477010
top_full_pass,rast_top,3_place,-2.38,-1269.57,n/a,n/a,n/a,37030,45.7,6286980
top_full_pass,rast_top,4_cts,-0.27,-1.50,-6.40,n/a,n/a,37030,n/a,n/a
top_routed_pass,rast_top,4_cts,-0.10,-0.30,0.05,n/a,n/a,n/a,n/a,n/a
top_routed_pass,rast_top,6_final,-3.14,-22.81,-0.54,n/a,0,40617,46.0,6343457
top_unit_regions,rast_top,3_place,-5.67,-992,-1.01,n/a,n/a,n/a,n/a,n/a
lane_tree_pass,rast_lane,6_final,0.25,0.00,0.02,n/a,0,31115,57.9,466831
lane_gate_clones,rast_lane,4_cts,-0.52,-3.41,-0.05,n/a,n/a,n/a,n/a,n/a
eco_top_two_session,rast_top,5_4_eco,-0.59,-4.27,-0.23,n/a,0,n/a,n/a,n/a
top_tree_pass,rast_top,6_final,-1.54,-24.67,-1.55,n/a,0,40260,46.0,493005
lane_final_pass,rast_lane,6_final,0.25,0.00,0.02,n/a,0,31115,57.9,466831
top_eco_pass,rast_top,6_final,-0.51,-4.33,-0.02,n/a,0,40850,46.1,500596
lane_rebuild_pass,rast_lane,6_final,0.25,0.00,0.02,n/a,0,31115,57.9,466831
top_eco2_pass,rast_top,6_final,-0.44,-1.09,-0.03,0,0,40458,46.1,498379
lane_eco3_pass,rast_lane,6_final,0.25,0.00,0.02,n/a,0,31115,57.9,466831
top_eco3_pass,rast_top,6_final,-0.08,-0.26,0.10,0,0,40593,46.1,500568
top_reset_trial,rast_top,6_final,-0.04,-0.08,0.10,n/a,n/a,n/a,n/a,n/a
top_eco4_pass,rast_top,6_final,0.16,0.00,0.10,0,0,n/a,n/a,520838
top_crossing_pass,rast_top,6_final,0.16,0.00,0.10,0,0,n/a,n/a,520868
lane_resize_pass,rast_lane,6_final,0.25,0.00,0.02,n/a,0,31115,57.9,466831
top_eco5_pass,rast_top,6_final,0.15,0.00,0.10,0,0,n/a,n/a,521030
release_lane,rast_lane,6_final,0.25,0.00,0.02,n/a,0,n/a,n/a,466831
release_top,rast_top,6_final,0.15,0.00,0.10,0,0,n/a,n/a,521030
top_unit_fence,rast_top,3_place,-3.41,-1388.58,-0.71,n/a,n/a,35144,45.8,6308207
lane_tree_stage,rast_lane,4_cts,-0.09,-0.10,0.05,n/a,n/a,n/a,n/a,n/a
lane_cluster_pass,rast_lane,6_final,0.23,0.00,0.05,n/a,0,n/a,n/a,469223
top_tree_gate,rast_top,4_cts,-0.00,-0.00,0.05,n/a,n/a,n/a,n/a,n/a
top_gate_rerun,rast_top,4_cts,0.00,0.00,0.05,n/a,n/a,n/a,n/a,n/a
lane_margin_pass,rast_lane,6_final,0.15,0.00,0.05,n/a,0,n/a,n/a,472274
top_gate_branch,rast_top,4_cts,0.00,0.00,0.05,n/a,n/a,n/a,n/a,n/a
lane_branch_pass,rast_lane,6_final,0.20,0.00,0.04,n/a,0,n/a,n/a,473730
lane_tree_balance,rast_lane,6_final,0.16,0.00,0.05,n/a,0,n/a,n/a,473801
top_gate_leaves,rast_top,4_cts,0.00,n/a,0.05,n/a,n/a,n/a,n/a,n/a
top_gate_pclk,rast_top,4_cts,0.01,n/a,0.05,n/a,n/a,n/a,n/a,n/a
top_gate_arms,rast_top,4_cts,0.01,n/a,0.05,n/a,n/a,n/a,n/a,n/a
lane_tree_extremes,rast_lane,6_final,0.32,0.00,0.04,n/a,0,n/a,n/a,474128
top_gate_cluster,rast_top,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top_gate_pass,rast_top,4_cts,0.01,n/a,0.05,n/a,n/a,n/a,n/a,n/a
top_route_cluster,rast_top,5_1_grt,n/a,n/a,n/a,39208,n/a,n/a,n/a,n/a
top_gate_east,rast_top,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top_gate_east_pass,rast_top,4_cts,-0.60,-19.30,0.05,n/a,n/a,n/a,n/a,n/a
top_route_east,rast_top,5_1_grt,n/a,n/a,n/a,32119,n/a,n/a,n/a,n/a
top_route_columns_a,rast_top,5_1_grt,n/a,n/a,n/a,4641,n/a,n/a,n/a,n/a
top_route_columns_b,rast_top,5_1_grt,n/a,n/a,n/a,3727,n/a,n/a,n/a,n/a
top_route_columns_b,rast_top,4_cts,-0.58,-23.50,0.05,n/a,n/a,n/a,n/a,n/a
top_route_columns_c,rast_top,5_1_grt,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a
top_gate_columns,rast_top,4_cts,-0.54,-19.00,0.05,n/a,n/a,n/a,n/a,n/a
top_columns_route,rast_top,4_cts,-0.54,-19.00,0.05,n/a,n/a,n/a,n/a,n/a
top_columns_route,rast_top,5_1_grt,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a
top_columns_route,rast_top,5_3_fillcell,-1.53,-279.75,-0.12,n/a,4,n/a,n/a,n/a
top_columns_route,rast_top,5_4_eco,-1.10,-15.78,0.08,n/a,0,n/a,n/a,n/a
top_columns_route,rast_top,5_5_eco,-1.27,-14.57,0.07,n/a,0,n/a,n/a,n/a
top_capture_route,rast_top,4_cts,-0.58,-19.50,0.05,n/a,n/a,n/a,n/a,n/a
top_capture_route,rast_top,5_1_grt,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a
top_capture_route,rast_top,5_3_fillcell,-1.11,-125.47,-0.14,n/a,1,n/a,n/a,n/a
top_capture_route,rast_top,5_4_eco,-0.24,-0.83,0.08,n/a,0,n/a,n/a,n/a
top_capture_route,rast_top,5_5_eco,0.02,0.00,0.09,n/a,0,n/a,n/a,n/a
top_capture_route,rast_top,5_6_eco,0.08,0.00,0.09,n/a,0,n/a,n/a,n/a
lane_slew_limit,rast_lane,6_final,0.28,0.00,0.04,n/a,0,n/a,n/a,486540
top_drop_count,rast_top,4_cts,-0.04,-0.00,0.05,n/a,n/a,n/a,n/a,n/a
top_drop_count,rast_top,5_1_grt,n/a,n/a,n/a,738,n/a,n/a,n/a,n/a
top_drop_count,rast_top,5_3_fillcell,-2.17,-69.10,-0.44,n/a,0,n/a,n/a,n/a
top_drop_count,rast_top,5_4_eco,-0.37,n/a,0.08,n/a,0,n/a,n/a,n/a
top_drop_count,rast_top,5_5_eco,-0.14,n/a,0.10,n/a,0,n/a,n/a,n/a
top_drop_count,rast_top,5_6_eco,0.00,n/a,0.10,n/a,0,n/a,n/a,n/a
top_drop_count,rast_top,5_7_eco,0.07,n/a,0.10,n/a,0,n/a,n/a,n/a
top_drop_count,rast_top,6_final,0.07,0.00,0.10,n/a,0,n/a,n/a,556050
lane_clock_source,rast_lane,6_final,0.28,0.00,0.04,n/a,0,n/a,n/a,486540
top_clock_source,rast_top,5_1_grt,n/a,n/a,n/a,757,n/a,n/a,n/a,n/a
top_clock_source,rast_top,5_3_fillcell,-1.44,n/a,-0.17,n/a,4,n/a,n/a,n/a
top_clock_source,rast_top,5_4_eco,-0.47,n/a,0.08,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,5_5_eco,0.07,n/a,0.07,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,5_6_eco,0.09,n/a,0.10,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,5_7_eco,0.06,n/a,0.10,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,5_8_eco_rejected,0.08,n/a,0.10,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,5_9_eco,0.07,n/a,0.05,n/a,0,n/a,n/a,n/a
top_clock_source,rast_top,6_final,0.07,0.00,0.05,n/a,0,n/a,n/a,556670
make_signoff_clean,rast_lane,6_final,0.28,0.00,0.04,n/a,0,n/a,n/a,486540
make_signoff_clean,rast_top,5_1_grt,n/a,n/a,n/a,757,n/a,n/a,n/a,n/a
make_signoff_clean,rast_top,5_3_fillcell,-1.40,n/a,-0.18,n/a,1,n/a,n/a,n/a
make_signoff_clean,rast_top,5_4_eco,-0.44,n/a,0.07,n/a,0,n/a,n/a,n/a
make_signoff_clean,rast_top,5_5_eco,0.03,n/a,0.09,n/a,0,n/a,n/a,n/a
make_signoff_clean,rast_top,5_6_eco,0.05,n/a,0.10,n/a,0,n/a,n/a,n/a
make_signoff_clean,rast_top,5_7_eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
make_signoff_eco,rast_lane,6_final,0.28,0.00,0.04,n/a,0,n/a,n/a,486540
make_signoff_eco,rast_top,5_4_eco,-0.44,n/a,0.07,n/a,0,n/a,n/a,n/a
make_signoff_eco,rast_top,5_5_eco,0.03,n/a,0.09,n/a,0,n/a,n/a,n/a
make_signoff_eco,rast_top,5_6_eco,0.05,n/a,0.10,n/a,0,n/a,n/a,n/a
make_signoff_eco,rast_top,5_7_eco,0.04,n/a,0.05,n/a,0,n/a,n/a,n/a
make_signoff_eco,rast_top,5_8_eco,0.04,n/a,0.07,n/a,0,n/a,n/a,n/a
make_signoff_eco,rast_top,5_9_eco,0.05,n/a,0.10,n/a,0,n/a,n/a,n/a
