run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
tile_route_01,bdm_tile,f697bc9,placement,0.298,0.000,-0.625,,,645042
tile_route_01,bdm_tile,f697bc9,clock tree,0.312,0.000,0.101,,,662417
tile_route_01,bdm_tile,f697bc9,global route,0.737,0.000,-0.001,0,,662417
tile_route_01,bdm_tile,f697bc9,detailed route,0.743,0.000,0.075,0,0,662716
tile_route_01,bdm_tile,f697bc9,sign-off slack,0.832,,0.074,,,
tile_signoff_01,bdm_tile,f697bc9,detailed route,0.689,0.000,0.085,0,0,663175
tile_signoff_01,bdm_tile,f697bc9,sign-off,0.749,,0.068,,0,663175
tile_cts_01,bdm_tile,0402f17,clock tree,0.309,0.000,0.100,,,663006
