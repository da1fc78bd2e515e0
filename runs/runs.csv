run,level,stage,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,commit
slice-place-1,zsd_slice,detailed placement,69.5,0,,,,3002,365d784
top-place-1,stonefish_zsd,detailed placement,59.2,0,45.2,,,5881,bc0fa00
slice-place-2,zsd_slice,detailed placement,83.2,0,,,,,e9527a7
top-place-2,stonefish_zsd,detailed placement,69.2,0,56.2,,,5767,ada0eec
slice-route-1,zsd_slice,clock tree,41.5,0,12.0,,,3895,f65502a
slice-route-1,zsd_slice,global route,36.7,0,12.1,0,,3975,f65502a
slice-route-1,zsd_slice,detailed route,38.9,0,10.9,,0,3975,f65502a
slice-signoff-1,zsd_slice,sign-off,59.6,0,10.7,,0,3987,f65502a
top-route-1,stonefish_zsd,GDS,37.3,0,-23.0,1546,0,7786,
top-route-2,stonefish_zsd,GDS,41.7,0,-9.6,1767,0,6865,
top-route-3,stonefish_zsd,GDS,41.5,0,12.5,1767,0,6895,92913fb
top-signoff-1,stonefish_zsd,sign-off,32.6,0,11.4,,0,6895,92913fb
top-signoff-2,stonefish_zsd,sign-off,32.6,0,11.4,,0,6895,1f94b23
slice-route-2,zsd_slice,GDS,55.9,0,13.1,,,3861,017901b
slice-signoff-2,zsd_slice,sign-off,69.0,0,13.1,,0,3873,1fe8657
top-route-4,stonefish_zsd,GDS,85.3,0,13.3,,,6286,d64d5d9
slice-eco-1,zsd_slice_eco,ECO,48.2,0,12.1,,,3884,c47c6fb
top-eco-1,stonefish_zsd_eco,GDS,63.0,0,13.3,,,6286,c47c6fb
release-slice,zsd_slice,sign-off,69.0,0,13.1,,0,3873,21da28c
release-top,stonefish_zsd,sign-off,83.5,0,13.2,,0,6287,21da28c
release-slice-eco,zsd_slice_eco,sign-off,48.2,0,12.1,,0,3884,21da28c
release-top-eco,stonefish_zsd_eco,sign-off,75.9,0,13.2,,0,6287,21da28c
