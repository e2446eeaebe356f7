run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
tile_route_01,bdm_tile,f697bc9,placement,0.298,0.000,-0.625,,,645042
tile_route_01,bdm_tile,f697bc9,clock tree,0.312,0.000,0.101,,,662417
tile_route_01,bdm_tile,f697bc9,global route,0.737,0.000,-0.001,0,,662417
tile_route_01,bdm_tile,f697bc9,detailed route,0.743,0.000,0.075,0,0,662716
tile_route_01,bdm_tile,f697bc9,sign-off slack,0.832,,0.074,,,
tile_signoff_01,bdm_tile,f697bc9,detailed route,0.689,0.000,0.085,0,0,663175
tile_signoff_01,bdm_tile,f697bc9,sign-off,0.749,,0.068,,0,663175
tile_cts_01,bdm_tile,0402f17,clock tree,0.309,0.000,0.100,,,663006
top_cts_01,bdm_top,6186c4b,clock tree,1.064,0.000,0.101,,,356209
top_route_01,bdm_top,6186c4b,global route,1.039,0.000,-0.135,3118,,358923
top_route_01,bdm_top,6186c4b,detailed route,1.020,0.000,0.100,3118,0,362374
top_signoff_01,bdm_top,475c3a8,placement,0.801,0.000,-0.364,,,345855
top_signoff_01,bdm_top,475c3a8,clock tree,1.067,0.000,0.101,,,355851
top_signoff_01,bdm_top,475c3a8,global route,1.027,0.000,-0.081,19,,359057
top_signoff_01,bdm_top,475c3a8,detailed route,1.065,0.000,0.105,19,0,360986
top_signoff_01,bdm_top,475c3a8,sign-off,1.043,,0.099,,0,360986
top_signoff_02,bdm_top,7ae34c5,placement,1.012,0.000,-0.342,,,348049
top_signoff_02,bdm_top,7ae34c5,clock tree,1.074,0.000,0.100,,,355362
top_signoff_02,bdm_top,7ae34c5,global route,1.003,0.000,-0.085,48,,358568
top_signoff_02,bdm_top,7ae34c5,detailed route,1.057,0.000,0.098,48,0,360683
top_signoff_02,bdm_top,7ae34c5,sign-off,1.043,,0.080,,0,360683
flat_01,flat,22318aa,flat func,1.043,0.000,0.068,,,
flat_01,flat,22318aa,flat shift,13.210,0.000,0.068,,,
tile_signoff_02,bdm_tile,641aeb9,clock tree,0.309,0.000,0.100,,,663006
tile_signoff_02,bdm_tile,641aeb9,global route,0.632,0.000,0.103,0,,663841
tile_signoff_02,bdm_tile,641aeb9,detailed route,0.661,0.000,0.079,0,0,663841
tile_signoff_02,bdm_tile,641aeb9,sign-off,0.592,,0.068,,0,663841
top_signoff_02,bdm_top,7ae34c5,sign-off decks,,,,,0,360683
signoff_clean_01,bdm_tile,4c04d5c,sign-off,0.592,,0.068,,0,
tile_signoff_03,bdm_tile,f17e050,sign-off,0.592,,0.068,,0,663841
top_signoff_03,bdm_top,a686e2c,detailed route,0.982,0.000,0.069,274,0,362022
top_signoff_03,bdm_top,a686e2c,sign-off,0.963,,0.042,,0,362022
flat_02,flat,5347edf,flat func,0.862,0.000,0.067,,,
flat_02,flat,5347edf,flat shift,13.143,0.000,0.067,,,
signoff_clean_02,bdm_tile,5347edf,sign-off,0.039,,0.066,,0,665144
signoff_clean_02,bdm_top,5347edf,sign-off,0.862,,0.112,,0,363230
bench_mutants_03,bdm_tile,1244e8c,mutation,,,,,,
top_route_02,bdm_top,bc4c233,global route,,,,1,,
top_route_02,bdm_top,bc4c233,detailed route,0.978,0.000,0.078,,0,
handoff_01,flat,12e8530,hand-off func,0.950,0.000,0.061,,,
bench_mutants_04,bdm_top,4cd9ff5,mutants,,,,,,
signoff_clean_03,bdm_tile,eef9520,sign-off,0.951,,0.066,,0,665144
signoff_clean_03,bdm_top,eef9520,sign-off,0.970,,0.061,1,0,363506
signoff_clean_03,flat,eef9520,flat func,0.950,0.000,0.061,,,
signoff_clean_03,flat,eef9520,flat shift,13.421,0.000,0.061,,,
handoff_02,flat,eef9520,hand-off func,0.950,0.000,0.061,,,
bench_mutants_05,bdm_top,898728b,mutants,,,,,,
tile_spares_01,bdm_tile,737a34a,spares,0.115,0.000,0.075,,0,669436
tile_spares_01,bdm_tile,1ae3524,sign-off,0.951,,0.066,,0,669436
tile_spares_01,bdm_tile,495fcf6,sign-off,0.951,,0.066,,0,669436
top_eco_01,bdm_top,823b6c3,eco global route,,,,8,,
top_eco_01,bdm_top,c1d2b18,eco detailed route,0.684,0.000,0.123,,0,
signoff_record_04,bdm_top_eco,c1d2b18,sign-off,0.573,,0.122,,0,384214
signoff_clean_04,bdm_tile_eco,c1d2b18,sign-off,0.951,,0.066,,0,669436
signoff_clean_04,bdm_top_eco,c1d2b18,sign-off,0.573,,0.122,8,0,384214
signoff_clean_04,flat,c1d2b18,flat func,0.572,0.000,0.067,,,
signoff_clean_04,flat,c1d2b18,flat shift,13.393,0.000,0.067,,,
handoff_03,flat,c1d2b18,hand-off func,0.572,0.000,0.067,,,
bench_mutants_06,bdm_top,9e06eae,mutants,,,,,,
top_metal_eco_01,bdm_top,9e06eae,metal eco route (mux2 trial),0.430,0.000,0.123,,0,384214
top_metal_eco_01,bdm_top,aa176d4,metal eco route,0.493,0.000,0.123,,0,384214
top_metal_eco_01,bdm_top_eco2,aa176d4,sign-off,0.286,,0.122,,0,384214
signoff_record_05,bdm_tile_eco,df689c4,sign-off,0.951,,0.066,,0,669436
signoff_record_05,bdm_top_eco2,df689c4,sign-off,0.286,,0.122,,0,384214
signoff_clean_05,bdm_tile_eco,179c816,sign-off,0.951,,0.066,,0,669436
signoff_clean_05,bdm_top_eco2,179c816,sign-off,0.286,,0.122,,0,384214
signoff_clean_05,flat,179c816,flat func,0.284,0.000,0.067,,,
signoff_clean_05,flat,179c816,flat shift,13.392,0.000,0.067,,,
handoff_04,flat,179c816,hand-off func,0.284,0.000,0.067,,,
grade_trial_01,bdm_tile,8aa753b,placement,-0.714,-2334.648,-0.617,,,647520
grade_trial_01,bdm_top,8aa753b,placement,0.158,0.000,-0.191,,,
grade_layout_01,bdm_tile,ed0660a,placement,-0.714,,-0.617,,,652909
grade_layout_01,bdm_tile,ed0660a,clock tree,-0.387,,0.100,,,668261
grade_layout_01,bdm_tile,ed0660a,global route,-0.182,,0.055,2,,668713
grade_layout_01,bdm_tile,ed0660a,detailed route,-0.154,,0.091,2,0,668847
grade_layout_01,bdm_top,ed0660a,placement,0.158,0.000,-0.105,,,
grade_layout_01,bdm_top,ed0660a,clock tree,0.583,0.000,0.100,,,5209620
grade_layout_01,bdm_top,ed0660a,global route,0.456,0.000,0.007,5,,5212853
grade_layout_01,bdm_top,ed0660a,detailed route,0.614,0.000,0.129,5,0,5213548
grade_signoff_01,bdm_tile,ed0660a,sign-off,0.386,0.000,0.079,,0,457539
grade_signoff_01,bdm_top,ed0660a,sign-off,0.533,0.000,0.128,,0,370340
grade_signoff_01,flat,ed0660a,flat func,0.385,0.000,0.066,,,
grade_signoff_01,flat,ed0660a,flat shift,13.502,0.000,0.066,,,
signoff_clean_06,bdm_tile,8ad9cd8,sign-off,0.386,0.000,0.079,,0,457539
signoff_clean_06,bdm_top,8ad9cd8,sign-off,0.533,0.000,0.128,,0,370340
signoff_clean_06,flat,8ad9cd8,flat func,0.385,0.000,0.066,,,
signoff_clean_06,flat,8ad9cd8,flat shift,13.502,0.000,0.066,,,
handoff_05,flat,8ad9cd8,hand-off func,0.385,0.000,0.066,,,
lp_layout_01,bdm_tile,5b0de97,sign-off slack,-0.136,,0.063,,,
lp_layout_01,bdm_tile,a499010,sign-off slack,0.113,0.000,0.068,,,
lp_layout_01,bdm_top,a499010,sign-off slack,0.283,0.000,0.085,,,
lp_layout_01,bdm_tile,02c56f2,sign-off slack,0.053,0.000,0.070,,,
lp_layout_01,bdm_top,02c56f2,sign-off slack,0.027,0.000,0.087,,,
lp_layout_01,bdm_tile,423ce62,sign-off slack,0.150,0.000,0.065,,,
lp_layout_01,bdm_top,423ce62,sign-off slack,0.309,0.000,0.082,,,
lp_layout_01,bdm_top,3d211e5,sign-off slack,0.425,0.000,0.092,,,
lp_signoff_01,bdm_tile,423ce62,sign-off,0.150,0.000,0.065,,0,463240
lp_signoff_01,bdm_top,39df8e5,sign-off,0.323,0.000,0.044,,0,360720
lp_signoff_01,flat,39df8e5,flat func,0.045,0.000,0.015,,,
lp_signoff_01,flat,39df8e5,flat shift,13.417,0.000,0.015,,,
signoff_clean_07,bdm_tile,7df541b,sign-off,0.150,0.000,0.065,,0,463240
signoff_clean_07,bdm_top,7df541b,sign-off,0.323,0.000,0.044,,0,360720
signoff_clean_07,flat,7df541b,flat func,0.045,0.000,0.015,,,
signoff_clean_07,flat,7df541b,flat shift,13.417,0.000,0.015,,,
handoff_06,flat,7df541b,hand-off func,0.045,0.000,0.015,,,
compact_layout_01,bdm_tile,8e06b84,sign-off,0.000,0.000,0.063,,0,382454
compact_layout_01,bdm_top,8e06b84,sign-off,0.439,0.000,0.092,,,360340
compact_layout_01,bdm_top,f628f58,sign-off,0.035,0.000,0.069,,0,355755
compact_signoff_01,bdm_tile,682e9af,sign-off,0.000,0.000,0.063,,0,382454
compact_signoff_01,bdm_top,682e9af,sign-off,0.458,0.000,0.085,,0,360470
compact_signoff_01,flat,682e9af,flat func,0.000,0.000,0.063,,,
compact_signoff_01,flat,682e9af,flat shift,13.627,0.000,0.063,,,
signoff_clean_08,bdm_tile_compact,5389ee2,sign-off,0.000,0.000,0.063,,0,382454
signoff_clean_08,bdm_top_compact,5389ee2,sign-off,0.458,0.000,0.085,,0,360470
compact_layout_01,bdm_top,924c2d2,sign-off,0.527,0.000,0.084,,,357206
compact_signoff_02,bdm_top,924c2d2,sign-off,0.527,0.000,0.084,,0,357206
compact_signoff_02,flat,924c2d2,flat func,0.000,0.000,0.063,,,
compact_signoff_02,flat,924c2d2,flat shift,13.461,0.000,0.063,,,
signoff_clean_09,bdm_tile_compact,1624f91,sign-off,0.000,0.000,0.063,,0,382454
signoff_clean_09,bdm_top_compact,1624f91,sign-off,0.527,0.000,0.084,,0,357206
record_31_01,bdm_top,d0f6716,sign-off,0.970,0.000,0.061,,0,363506
record_31_01,bdm_top_compact,d0f6716,sign-off,0.527,0.000,0.084,,0,357206
signoff_clean_10,bdm_tile,ee09ba7,sign-off,0.951,0.000,0.066,,0,453840
signoff_clean_10,bdm_top,ee09ba7,sign-off,0.970,0.000,0.061,,0,363506
signoff_clean_10,bdm_tile_compact,ee09ba7,sign-off,0.000,0.000,0.063,,0,382454
signoff_clean_10,bdm_top_compact,ee09ba7,sign-off,0.527,0.000,0.084,,0,357206
dft_eco_01,bdm_tile_dft,a745b48,sign-off,0.000,0.000,0.063,,0,382454
dft_eco_01,bdm_top_dft,651ae44,sign-off,0.527,0.000,0.084,,0,357206
signoff_clean_11,bdm_tile,431e994,sign-off,0.951,0.000,0.066,,0,453840
signoff_clean_11,bdm_top,431e994,sign-off,0.970,0.000,0.061,,0,363506
signoff_clean_11,bdm_tile_dft,431e994,sign-off,0.000,0.000,0.063,,0,382454
signoff_clean_11,bdm_top_dft,431e994,sign-off,0.527,0.000,0.084,,0,357206
