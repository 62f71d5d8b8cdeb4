run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
tile-synth-first,2026-12-23,tile,1_synth,,,,,,3334.9,26243
tile-synth-retime2,2026-12-23,tile,1_synth,,,,,,3099.0,24566
tile-synth-retime6,2026-12-23,tile,1_synth,,,,,,3571.6,28004
tile-place-control-corner,2026-12-23,tile,3_1_global_place,19.2,0.0,,,,3232.9,25165
tile-place-slew,2026-12-23,tile,3_place,19.7,0.0,-5.3,,,3232.6,25162
tile-ci-grid,2026-12-23,tile,3_1_global_place,21.8,0.0,-5.1,,,3233.3,25190
tile-place-1ghz,2026-12-23,tile,3_place,21.5,0.0,-5.2,,,3233.3,25190
tile-place-retime2,2026-12-23,tile,3_place,17.1,0.0,-4.7,,,3011.8,23561
tile-place-retime6,2026-12-23,tile,3_place,28.4,0.0,5.4,,,3463.1,26877
tile-place-flat,2026-12-23,tile,3_place,30.2,0.0,-5.2,,,3107.1,23008
tile-place-pe-hierarchy,2026-12-23,tile,3_place,21.0,0.0,-5.2,,,3160.7,23959
cluster-synth-first,2026-12-23,cluster,1_synth,,,,,,4241.5,31045
cluster-place-test-controls,2026-12-23,cluster,3_place,42.8,0.0,9.5,,,3537.9,25491
cluster-place-vt,2026-12-23,cluster,3_place,41.5,0.0,13.5,,,3543.3,25533
cluster-place-1ghz,2026-12-23,cluster,3_place,37.3,0.0,14.7,,,3547.8,25586
tile-cts-groute-trial,2026-12-23,tile,5_global_route,-12.1,-12.5,9.7,0,,3444.2,26654
tile-route-first,2026-12-24,tile,6_final,14.7,0.0,8.0,0,0,3833.4,28285
tile-groute-side,2026-12-24,tile,5_1_grt,18.0,0.0,12.0,0,,,
tile-signoff,2026-12-24,tile,6_final,5.9,0.0,7.7,0,0,3856.7,28648
cluster-place-scan,2026-12-24,cluster,3_place,5.3,0.0,-1.3,,,3965.9,25949
cluster-cts-branches,2026-12-24,cluster,4_cts,-0.3,-0.3,12.0,,,4420.3,30180
cluster-grt,2026-12-24,cluster,5_1_grt,7.1,0.0,11.8,0,,4657.2,33183
cluster-route,2026-12-24,cluster,6_final,-0.4,-0.6,0.6,0,0,4457.2,30479
cluster-eco-clock-nets,2026-12-24,cluster,6_final,-40.1,-1071.3,-68.5,0,0,,30765
cluster-signoff,2026-12-24,cluster,6_final,25.3,0.0,9.9,0,0,4474.1,30695
tile-signoff-2,2026-12-24,tile,6_final,6.0,0.0,7.7,0,0,3856.7,28648
cluster-tree-trunks,2026-12-24,cluster,4_cts,-0.8,-1.4,12.0,,,4511.9,31290
cluster-tree-trunks,2026-12-24,cluster,5_1_grt,-1.5,-1.5,11.0,0,,4664.4,33207
cluster-tree-trunks,2026-12-24,cluster,6_final,5.1,0.0,10.8,0,0,4682.9,33459
release-1.0,2026-12-24,tile,6_final,6.0,0.0,7.7,0,0,3856.7,28648
release-1.0,2026-12-24,cluster,4_cts,-5.6,-5.6,12.0,,,4554.1,31667
release-1.0,2026-12-24,cluster,5_1_grt,-4.5,-7.6,9.6,0,,4718.3,33760
release-1.0,2026-12-24,cluster,6_final,-23.7,-55.4,8.1,0,0,4734.1,33973
cluster-scan-hold,2026-12-24,cluster,6_final,1.0,0.0,7.6,0,0,4734.1,33973
cluster-eco-margin,2026-12-24,cluster,6_final,20.2,0.0,8.0,0,0,4734.4,33976
closing,2026-12-25,tile,6_final,6.0,0.0,7.7,0,0,3856.7,28648
closing,2026-12-25,cluster,4_cts,-5.6,-5.6,12.0,,,4554.1,31667
closing,2026-12-25,cluster,5_1_grt,-4.5,-7.6,9.6,0,,4718.3,33760
closing,2026-12-25,cluster,6_final,20.2,0.0,8.0,0,0,4734.4,33976
cluster-eco-clock-wires,2026-12-25,cluster,5_eco stopped (DRT-0206),,,,,,,
cluster-eco-hold16,2026-12-25,cluster,6_final,27.0,0.0,8.3,,0,,35322
cluster-eco-estimates,2026-12-25,cluster,6_final,8.9,0.0,14.2,,0,,35310
cluster-eco-groutes,2026-12-25,cluster,6_final,11.6,0.0,14.7,,0,,35308
cluster-grid-vss,2026-12-25,cluster,4_cts,-5.6,-5.6,12.0,,,4554.1,31667
cluster-eco-split-nets,2026-12-25,cluster,5_eco stopped (RSZ-0074),,,,,,,
closing-2,2026-12-25,tile,6_final,6.0,0.0,7.7,0,0,3856.7,28648
closing-2,2026-12-25,cluster,4_cts,-5.6,-5.6,12.0,,,4554.1,31667
closing-2,2026-12-25,cluster,5_1_grt,-4.5,-7.6,9.6,0,,4718.3,33760
closing-2,2026-12-25,cluster,6_final,27.1,0.0,8.3,0,0,4832.5,35322
cluster-eco-kept-wires,2026-12-25,cluster,5_eco stopped (1063965 router violations),,,,,,,
cluster-eco-hold-extracted,2026-12-25,cluster,5_eco,25.7,,14.7,,0,,
closing-3,2026-12-25,tile,6_final,21.0,0.0,8.6,0,0,3852.7,28575
closing-3,2026-12-25,cluster,4_cts,-0.8,-1.1,11.3,,,4498.4,30946
closing-3,2026-12-25,cluster,5_1_grt,-6.7,-44.3,8.0,0,,4613.6,32345
closing-3,2026-12-25,cluster,6_final (first sign-off),29.7,0.0,14.3,0,0,4731.3,33942
closing-3,2026-12-25,cluster,6_final,17.5,0.0,14.6,0,0,4730.4,33928
tile-vt-recover,2026-12-25,tile,6_final,21.3,0.0,8.6,0,0,3852.7,28575
cluster-grid-m5-shift,2026-12-25,cluster,4_cts,-0.8,-1.1,11.3,,,4498.4,30946
cluster-grid-m5-pitch,2026-12-25,cluster,4_cts,-0.8,-1.1,11.3,,,4498.4,30946
cluster-eco-control-drive-1,2026-12-25,cluster,5_eco stopped (LVT drives only),,,,,,,
cluster-eco-control-drive-2,2026-12-25,cluster,5_eco stopped (arrivals read without a timing update),,,,,,,
cluster-eco-control-drive-3,2026-12-25,cluster,6_final,21.8,0.0,13.9,0,0,,33941
cluster-eco-control-drive-4,2026-12-25,cluster,5_eco stopped (choices of the third version),,,,,,,
cluster-eco-control-drive,2026-12-25,cluster,5_eco,23.8,,14.7,,0,,
cluster-eco-margin-36,2026-12-25,cluster,5_eco,25.4,,14.3,,0,,
closing-4,2026-12-25,tile,6_final,21.3,0.0,8.6,0,0,3852.7,28575
closing-4,2026-12-25,cluster,4_cts,0.6,0.0,11.2,,,4502.0,30983
closing-4,2026-12-25,cluster,5_1_grt,2.4,0.0,10.5,0,,4608.1,32266
closing-4,2026-12-25,cluster,6_final,23.9,0.0,13.8,0,0,4715.0,33712
cluster-eco-two-sided,2026-12-25,cluster,5_eco stopped (no branch chosen after 15 min),,,,,,,
cluster-eco-two-sided-36,2026-12-25,cluster,5_eco,29.7,,14.5,,0,,
closing-5,2026-12-25,tile,6_final,21.3,0.0,8.6,0,0,3852.7,28575
closing-5,2026-12-25,cluster,4_cts,0.6,0.0,11.2,,,4502.0,30983
closing-5,2026-12-25,cluster,5_1_grt,2.4,0.0,10.5,0,,4608.1,32266
closing-5,2026-12-25,cluster,6_final,29.7,0.0,13.5,0,0,4715.1,33713
release-1.6,2026-12-26,tile,6_final,21.3,0.0,8.6,0,0,3852.7,28575
release-1.6,2026-12-26,cluster,4_cts,0.6,0.0,11.2,,,4513.6,31144
release-1.6,2026-12-26,cluster,5_1_grt,2.0,0.0,7.5,0,,4626.7,32521
release-1.6,2026-12-26,cluster,6_final,11.1,0.0,13.6,0,0,4735.5,33999
cluster-eco-second-setup,2026-12-26,cluster,5_eco,29.0,,13.6,,0,,
cluster-eco-second-margin,2026-12-26,cluster,5_eco,27.1,,12.6,,0,,
cluster-eco-final-swap,2026-12-26,cluster,5_eco,40.2,,13.6,,,,
release-1.6.1,2026-12-26,tile,6_final,21.3,0.0,8.6,0,0,3852.7,28575
release-1.6.1,2026-12-26,cluster,4_cts,0.6,0.0,11.2,,,4513.6,31144
release-1.6.1,2026-12-26,cluster,5_1_grt,2.0,0.0,7.5,0,,4626.7,32521
release-1.6.1,2026-12-26,cluster,6_final,40.4,0.0,13.6,0,0,4735.5,33999
release-a33135e-stopped,2026-12-26,cluster,4_cts,0.6,0.0,11.2,,,4513.6,31144
tile-spares-place,2026-12-26,tile,3_place,5.1,0.0,12.3,,,3541.3,25830
tile-decap-none,2026-12-26,tile,5_route,21.3,0.0,8.6,0,0,,
tile-decap-half,2026-12-26,tile,5_route,18.3,0.0,8.8,0,0,,
cluster-decap-none,2026-12-26,cluster,5_route,,,,0,0,,
cluster-decap-half,2026-12-26,cluster,5_route,,,,0,0,,
tile-scan-hold-branch,2026-12-26,tile,5_1_grt,9.2,0.0,12.0,0,,3886.0,
cluster-scan-hold-branch,2026-12-26,cluster,5_1_grt,2.0,0.0,7.9,0,,,32518
release-1.7-dev,2026-12-26,tile,6_final,11.6,0.0,6.3,0,0,3878.7,28820
release-1.7-dev2,2026-12-26,tile,6_final,23.4,0.0,6.9,0,0,3878.6,28818
release-1.7-dev3,2026-12-26,tile,6_final,25.1,0.0,10.3,0,0,3940.4,29663
release-1.7-dev4,2026-12-26,tile,6_final,25.1,0.0,10.3,0,1,3940.4,29663
tile-route-fix,2026-12-26,tile,6_final,25.1,0.0,10.3,0,0,3940.4,29663
release-1.7-dev4,2026-12-26,cluster,3_place,35.1,0.0,-30.4,,,,27165
release-1.7-dev4,2026-12-26,cluster,4_cts,-0.1,-0.1,11.9,,,,32166
release-1.7-dev4,2026-12-26,cluster,5_1_grt,-12.8,-245.3,11.8,0,,,33949
cluster-spares-place,2026-12-26,cluster,3_place,17.7,,,,,,
cluster-spares-place,2026-12-26,cluster,4_cts,-2.2,,11.8,,,,
release-1.7-dev4,2026-12-26,cluster,6_final,21.2,0.0,13.7,0,0,,35776
cluster-spare-branch,2026-12-27,cluster,4_cts,0.0,0.0,11.7,,,,32406
cluster-spare-trunk,2026-12-27,cluster,4_cts,-2.0,-8.8,12.0,,,,32524
release-1.7,2026-12-27,tile,6_final,25.1,0.0,10.3,0,0,3940.4,29663
release-1.7,2026-12-27,cluster,3_place,4.1,0.0,-30.4,,,,27150
release-1.7,2026-12-27,cluster,4_cts,-2.2,-6.8,12.0,,,,32698
release-1.7,2026-12-27,cluster,5_1_grt,-6.2,-63.9,11.4,0,,,33996
release-1.7,2026-12-27,cluster,6_final,26.0,0.0,14.8,0,0,4933.1,35854
release-1.8,2026-12-27,tile,3_place,11.2,0.0,3.4,,,3539.5,25821
release-1.8,2026-12-27,tile,4_cts,-3.8,-3.8,12.0,,,3921.6,29447
release-1.8,2026-12-27,tile,5_1_grt,9.8,0.0,12.1,0,,,
release-1.8,2026-12-27,tile,6_final,24.5,0.0,8.0,0,0,3932.6,29595
release-1.8,2026-12-27,cluster,3_place,0.8,0.0,-26.2,,,,27188
release-1.8,2026-12-27,cluster,4_cts,-1.5,-2.4,12.0,,,,32980
release-1.8,2026-12-27,cluster,5_1_grt,-6.0,-36.7,12.0,0,,,34744
release-1.8,2026-12-27,cluster,5_route,-11.9,,-46.9,0,0,,
release-1.8,2026-12-27,cluster,5_eco,40.1,,11.1,0,0,,
release-1.8,2026-12-27,cluster,6_final,39.9,0.0,11.1,0,0,4998.7,36809
