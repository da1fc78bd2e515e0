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
top-eco-repair-1,stonefish_zsd_eco,GDS,84.9,0,13.1,,,6331,ff999b0
release-1.1-slice,zsd_slice,sign-off,69.0,0,13.1,,0,3873,9868662
release-1.1-top,stonefish_zsd,sign-off,83.5,0,13.2,,0,6287,9868662
release-1.1-slice-eco,zsd_slice_eco,sign-off,48.2,0,12.1,,0,3884,9868662
release-1.1-top-eco,stonefish_zsd_eco,sign-off,85.6,0,13.2,,0,6331,9868662
grade-slice-route-0,zsd_slice_1250,global placement,,,,,,,2f0aaea
grade-slice-route-1,zsd_slice_1250,GDS,37.5,0,12.0,0,0,3885,2f0aaea
grade-slice-signoff-1,zsd_slice_1250,sign-off (slack and electrical),47.4,0,11.8,,,3885,2f0aaea
grade-slice-place-2,zsd_slice_1250,detailed placement,78.5,0,,,,3744,2f0aaea
grade-slice-route-2,zsd_slice_1250,GDS,34.3,0,11.6,0,0,3869,2f0aaea
grade-slice-signoff-2,zsd_slice_1250,sign-off (slack and electrical),45.0,0,10.1,,,3869,2f0aaea
grade-slice-route-3,zsd_slice_1250,clock tree,37.2,0,16.0,,,,2f0aaea
grade-slice-route-3,zsd_slice_1250,GDS,37.6,0,13.4,0,0,3873,2f0aaea
grade-slice-signoff-3,zsd_slice_1250,sign-off (slack and electrical),44.1,0,14.5,,,3873,2f0aaea
grade-top-place-t1,stonefish_zsd_1250,detailed placement,36.6,0,29.5,,,5732,de54687
grade-top-route-t1,stonefish_zsd_1250,GDS,12.0,0,11.9,,,6676,de54687
grade-top-route-t2,stonefish_zsd_1250,GDS,4.8,0,8.8,12745,0,6779,de54687
grade-top-signoff-t2,stonefish_zsd_1250,sign-off (slack and electrical),0.6,0,13.6,,,6779,de54687
grade-top-place-1,stonefish_zsd_1250,detailed placement,7.2,0,32.1,,,5853,de54687
grade-top-route-1,stonefish_zsd_1250,GDS,20.3,0,6.0,,,6731,de54687
grade-top-signoff-1,stonefish_zsd_1250,sign-off (slack and electrical),21.0,0,2.7,,,6731,de54687
grade-top-route-2,stonefish_zsd_1250,GDS,10.9,0,14.0,,,6201,de54687
grade-top-signoff-2,stonefish_zsd_1250,sign-off (slack and electrical),-2.1,-2.1,13.7,,,6201,de54687
grade-top-route-3,stonefish_zsd_1250,GDS,5.3,0,12.2,,,6179,de54687
grade-top-signoff-3,stonefish_zsd_1250,sign-off (slack and electrical),6.3,0,7.3,,,6179,de54687
grade-top-route-5,stonefish_zsd_1250,GDS,15.5,0,7.3,,,6286,de54687
grade-top-signoff-5,stonefish_zsd_1250,sign-off (slack and electrical),11.7,0,0.2,,,6286,de54687
grade-top-route-6,stonefish_zsd_1250,GDS,11.7,0,14.7,16332,0,6250,de54687
grade-top-signoff-6,stonefish_zsd_1250,sign-off (slack and electrical),14.9,0,13.1,,,6250,de54687
grade-top-route-7,stonefish_zsd_1250,GDS,17.0,0,12.5,602,0,6169,de54687
grade-top-signoff-7,stonefish_zsd_1250,sign-off (slack and electrical),14.1,0,13.3,,,6169,de54687
grade-slice-route-4,zsd_slice_1250,GDS,38.8,0,6.6,16,0,3904,b5e29ed
grade-slice-signoff-4,zsd_slice_1250,sign-off (slack and electrical),45.3,0,11.2,,,3904,b5e29ed
grade-slice-route-5,zsd_slice_1250,GDS,45.6,0,5.4,20,0,3915,b5e29ed
grade-top-route-8,stonefish_zsd_1250,GDS,35.9,0,12.1,400,0,6089,b5e29ed
grade-top-signoff-8,stonefish_zsd_1250,sign-off (slack and electrical),26.2,0,13.0,,,6089,b5e29ed
grade-top-route-9,stonefish_zsd_1250,GDS,39.7,0,-6.4,147,,6097,b5e29ed
release-1.2-slice-1250,zsd_slice_1250,sign-off,44.1,0,14.5,,0,3885,f5f6058
release-1.2-top-1250,stonefish_zsd_1250,sign-off,14.1,0,13.3,,0,6169,f5f6058
release-1.2-c257a67-slice,zsd_slice,sign-off,69.0,0,13.1,,0,3873,c257a67
release-1.2-c257a67-top,stonefish_zsd,sign-off,83.5,0,13.2,,0,6287,c257a67
release-1.2-c257a67-slice-eco,zsd_slice_eco,sign-off,48.2,0,12.1,,0,3884,c257a67
release-1.2-c257a67-top-eco,stonefish_zsd_eco,sign-off,85.6,0,13.2,,0,6331,c257a67
release-1.2-c257a67-slice-1250,zsd_slice_1250,sign-off,45.3,0,11.2,16,0,3916,c257a67
release-1.2-c257a67-top-1250,stonefish_zsd_1250,sign-off,10.6,0,13.8,371,0,6223,c257a67
grade-spares-slice-1,zsd_slice_1250,sign-off (slack and electrical),34.0,0,14.3,7,,3957,b9886ee
grade-spares-top-4,stonefish_zsd_1250,sign-off (slack and electrical),9.6,0,2.9,21,,,b9886ee
grade-grid-top-1,stonefish_zsd_1250,sign-off (slack and electrical),12.9,0,13.6,25,0,,528d0e0
grade-top-limits-after-route,stonefish_zsd_1250,GDS,-11.1,-11.1,12.5,2,0,,528d0e0
grade-top-hold-trim,stonefish_zsd_1250,sign-off (slack and electrical),-1.3,-1.3,14.0,2,0,,528d0e0
grade-top-repair-20,stonefish_zsd_1250,sign-off (slack and electrical),4.0,0,14.1,2,0,6248,c887f60
release-1.3-e3a5f91-slice,zsd_slice,sign-off,69.0,0,13.1,,0,3873,e3a5f91
release-1.3-e3a5f91-top,stonefish_zsd,sign-off,83.5,0,13.2,,0,6287,e3a5f91
release-1.3-e3a5f91-slice-eco,zsd_slice_eco,sign-off,48.2,0,12.1,,0,3884,e3a5f91
release-1.3-e3a5f91-top-eco,stonefish_zsd_eco,sign-off,85.6,0,13.2,,0,6331,e3a5f91
release-1.3-e3a5f91-slice-1250,zsd_slice_1250,sign-off,34.0,0,14.3,7,0,3957,e3a5f91
release-1.3-e3a5f91-top-1250,stonefish_zsd_1250,sign-off,4.0,0,14.1,2,0,6248,e3a5f91
release-1.3-e3a5f91-slice-1250-metal,zsd_slice_1250_metal,sign-off,35.1,0,14.3,,0,3957,e3a5f91
release-1.3-e3a5f91-top-1250-metal,stonefish_zsd_1250_metal,sign-off,4.0,0,14.1,,0,6248,e3a5f91
compact-slice-place-1,zsd_slice_1250_compact,detailed placement,82.7,0,,,,3882,a7bab9a
compact-slice-grt-1,zsd_slice_1250_compact,global route,43.7,0,16.0,170,,,a7bab9a
compact-slice-grt-A,zsd_slice_1250_compact,global route,36.4,0,16.0,262,,,a7bab9a
compact-slice-grt-B,zsd_slice_1250_compact,global route,37.8,0,16.0,67,,,a7bab9a
compact-slice-grt-B3,zsd_slice_1250_compact,global route,34.3,0,16.0,96,,,a7bab9a
compact-slice-route-B,zsd_slice_1250_compact,detailed route,,,,67,466,,a7bab9a
compact-slice-route-B-m0.27,zsd_slice_1250_compact,detailed route,,,,144,421,,a7bab9a
compact-slice-route-B-p0.27,zsd_slice_1250_compact,detailed route,,,,175,390,,a7bab9a
compact-slice-route-B-p0.54,zsd_slice_1250_compact,detailed route,,,,154,421,,a7bab9a
compact-slice-route-1,zsd_slice_1250_compact,GDS,26.5,0,6.1,102,0,,a7bab9a
compact-slice-signoff-1,zsd_slice_1250_compact,sign-off,29.9,0,12.3,,0,3938,a7bab9a
compact-top-route-1,stonefish_zsd_1250_compact,GDS,21.5,0,14.4,50,0,,a7bab9a
compact-top-route-2,stonefish_zsd_1250_compact,GDS,12.9,0,13.8,579,0,,ec7f390
compact-top-signoff-2,stonefish_zsd_1250_compact,sign-off,19.7,0,13.7,,0,,ec7f390
compact-top-route-3,stonefish_zsd_1250_compact,GDS,22.6,0,13.8,210,0,,ec7f390
compact-top-route-skip,stonefish_zsd_1250_compact,detailed route,33.3,0,12.8,5,0,,ec7f390
compact-slice-route-4,zsd_slice_1250_compact,GDS,51.4,0,15.8,82,0,,971746d
compact-slice-signoff-4,zsd_slice_1250_compact,sign-off,61.7,0,15.2,,0,3942,971746d
compact-top-route-4,stonefish_zsd_1250_compact,GDS,33.0,0,11.0,16,0,,971746d
release-1.4-036d158-slice-compact,zsd_slice_1250_compact,sign-off,61.7,0,15.2,82,0,3942,036d158
release-1.4-036d158-top-compact,stonefish_zsd_1250_compact,sign-off,31.7,0,10.0,16,0,6248,036d158
lp-slice-route-1,zsd_slice_1250_lp,GDS,27.3,0,11.1,,0,4039,uncommitted (gates hung on the tree)
lp-slice-signoff-1,zsd_slice_1250_lp,sign-off,36.6,0,9.7,,0,4053,uncommitted (port skew 49.2 ps failed)
lp-slice-route-2,zsd_slice_1250_lp,GDS,38.8,0,15.1,,0,3968,uncommitted (lead buffers in front of the gates)
lp-slice-route-3,zsd_slice_1250_lp,GDS,38.7,0,2.5,196,0,3957,cff0361
lp-slice-signoff-3,zsd_slice_1250_lp,sign-off,46.6,0,10.4,196,0,3971,cff0361
lp-top-route-1,stonefish_zsd_1250_lp,GDS,19.3,0,10.8,29,0,6190,cff0361
lp-top-signoff-1,stonefish_zsd_1250_lp,sign-off,26.4,0,12.8,29,0,6193,cff0361
release-1.5-0ab67a1-slice-lp,zsd_slice_1250_lp,sign-off,46.6,0,10.4,196,0,3971,0ab67a1
release-1.5-0ab67a1-top-lp,stonefish_zsd_1250_lp,sign-off,26.4,0,12.8,29,0,6193,0ab67a1
release-1.6-c084f71-slice-lp,zsd_slice_1250_lp,sign-off,46.6,0,10.4,196,0,3971,c084f71
release-1.6-c084f71-top-lp,stonefish_zsd_1250_lp,sign-off,26.4,0,12.8,29,0,6193,c084f71
spine-repair-eco-top,stonefish_zsd_eco,spine repair ECO on the routed top,84.9,0,12.7,,0,,d811f9e
spine-repair-metal-top,stonefish_zsd_1250_metal,spine repair ECO on the routed top,12.9,0,12.6,,0,,d811f9e
compact-top-first-repaired,stonefish_zsd_1250_compact,sign-off partial (slew failed on test_mode),6.0,0,12.8,,,,c6972a7
release-1.7-cdc5319-top-eco,stonefish_zsd_eco,sign-off,85.7,0,12.9,,0,6331,cdc5319
release-1.7-cdc5319-top-metal,stonefish_zsd_1250_metal,sign-off,1.9,0,14.3,,0,6248,cdc5319
release-1.7-cdc5319-top-compact,stonefish_zsd_1250_compact,sign-off,15.3,0,11.5,,0,6344,cdc5319
release-1.7-cdc5319-top-lp,stonefish_zsd_1250_lp,sign-off,11.8,0,13.3,,0,6224,cdc5319
compact-top-start,stonefish_zsd_1250_compact,GDS (release 1.6's layout built again),33.0,0,11.0,16,0,6248,e1193df
compact-top-repair,stonefish_zsd_1250_compact,spine repair ECO on the routed start,33.0,0,11.0,,0,6248,e1193df
release-1.8-88a8b85-slice-compact,zsd_slice_1250_compact,sign-off,61.7,0,15.2,,0,3942,88a8b85
release-1.8-88a8b85-top-compact,stonefish_zsd_1250_compact,sign-off,32.2,0,10.0,,0,6248,88a8b85
release-1.8-88a8b85-slice-lp,zsd_slice_1250_lp,sign-off,46.6,0,10.4,,0,3971,88a8b85
release-1.8-88a8b85-top-lp,stonefish_zsd_1250_lp,sign-off,11.8,0,13.3,,0,6224,88a8b85
