run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,utilization_pct,record
engine-s1,2e30239+,engine,synthesis,-42,,,,,12031.7,52405,,engine-first-synthesis.rst
engine-p1,2e30239+,engine,placement,-0.8,-0.8,-8.6,,,13553.3,57599,66.0,engine-first-synthesis.rst
engine-s2,2e30239+,engine,synthesis,1,,,,,12024.1,51435,,engine-first-synthesis.rst
engine-p2,2e30239+,engine,placement,8.4,0.0,-6.7,,,13631.9,57965,70.2,engine-first-synthesis.rst
sorter-s1,2e30239+,sorter,synthesis,4,,,,,80971.2,4326,,sorter-first-placement.rst
sorter-p1,2e30239+,sorter,placement,-471.3,-30312.5,41.0,,,121239.7,13384,85.1,sorter-first-placement.rst
engine-p3,2e30239+,engine,placement,41.1,0.0,-6.7,,,13674.3,58223,70.4,engine-first-synthesis.rst
engine-s3,2e30239+,engine,synthesis,3,,,,,12069.1,52241,,engine-first-clock-tree.rst
sorter-p2,2e30239+,sorter,placement,-221.5,-939.2,34.2,,,121233.1,13178,85.1,sorter-first-placement.rst
engine-p4,2e30239+,engine,placement,30.9,0.0,-10.5,,,13679.5,58664,70.5,engine-first-clock-tree.rst
engine-c1,2e30239+,engine,clock tree,7.0,0.0,10.0,,,14089.2,62195,72.6,engine-first-clock-tree.rst
engine-p5,2e30239+,engine,placement,30.9,0.0,-10.5,,,13679.5,58664,70.5,engine-first-clock-tree.rst
engine-c2,2e30239+,engine,clock tree,7.0,0.0,10.0,,,14089.2,62195,72.6,engine-first-clock-tree.rst
sorter-s2,2e30239+,sorter,synthesis,10,,,,,81266.1,4417,,sorter-first-placement.rst
sorter-p3,2e30239+,sorter,placement,-139.0,-677.6,31.0,,,121249.1,13386,85.1,sorter-first-placement.rst
engine-r1,22c8dc7+,engine,detailed route,26.1,0.0,10.0,0,137,14162.8,62089,73.0,engine-routing.rst
engine-r2,22c8dc7+,engine,detailed route,22.3,0.0,10.1,0,318,14074.7,60881,72.5,engine-routing.rst
engine-r5,22c8dc7+,engine,GDS,48.8,0.0,9.1,0,0,14160.9,62095,72.9,engine-routing.rst
engine-r7,22c8dc7+,engine,GDS,40.6,0.0,8.0,0,0,14192.3,62416,73.1,engine-routing.rst
engine-r9,fcd7aa3+,engine,GDS,34.7,0.0,9.3,0,0,12782.6,53723,73.3,engine-routing.rst
engine-r10,fcd7aa3+,engine,GDS,25.2,0.0,8.5,0,0,12788.1,53895,73.3,engine-routing.rst
engine-so3,fcd7aa3+,engine,sign-off,32.0,,6.8,,0,12788.1,53895,73.3,engine-routing.rst
sorter-r1,22c8dc7+,sorter,global route,-35.1,-705.7,10.6,0,,121525.7,16524,85.3,sorter-routing.rst
sorter-r2,22c8dc7+,sorter,GDS,38.8,0.0,11.9,0,0,121488.6,16176,85.3,sorter-routing.rst
sorter-r4,fcd7aa3+,sorter,GDS,36.2,0.0,13.7,0,0,109486.5,16258,84.9,sorter-routing.rst
sorter-r5,fcd7aa3+,sorter,GDS,20.2,0.0,9.4,0,0,109445.2,15830,84.9,sorter-routing.rst
sorter-so1,fcd7aa3+,sorter,sign-off,18.0,,5.4,,0,109445.2,15830,84.9,sorter-routing.rst
engine-r11,856bfc1,engine,GDS,27.9,0.0,7.8,,0,12719.1,53155,72.9,sign-off-closure.rst
sorter-r6,856bfc1,sorter,GDS,54.1,0.0,11.5,,0,109495.4,16207,84.9,sign-off-closure.rst
engine-r12,3745543,engine,GDS,28.2,0.0,7.8,1,0,12718.5,53182,72.9,sign-off-closure.rst
sorter-r7,3745543,sorter,GDS,61.4,0.0,9.9,4,0,109515.9,16426,85.0,sign-off-closure.rst
engine-r13,59670dd,engine,GDS,26.7,0.0,8.4,1,0,12732.3,53056,73.0,sign-off-closure.rst
sorter-r8,59670dd,sorter,GDS,36.4,0.0,12.6,5,0,109506.0,16588,85.0,sign-off-closure.rst
engine-r14,4aff031,engine,GDS,26.7,0.0,8.4,1,0,12732.3,53056,73.0,sign-off-closure.rst
sorter-r9,4aff031,sorter,GDS,3.1,0.0,9.4,3,0,109516.7,16623,85.0,sign-off-closure.rst
engine-so4,ddcd703,engine,sign-off,33.8,,5.9,,0,12718.5,53182,72.9,sign-off-closure.rst
sorter-so2,ddcd703,sorter,sign-off,55.7,,9.8,,0,109515.9,16426,85.0,sign-off-closure.rst
engine-so5,9eaf9ab,engine,sign-off,31.8,,1.3,,0,12732.3,53056,73.0,sign-off-closure.rst
sorter-r10,de933da,sorter,GDS,31.2,0.0,12.2,1,0,109495.8,16447,84.9,sign-off-closure.rst
sorter-so3,de933da,sorter,sign-off,26.3,,12.2,,0,109495.8,16447,84.9,sign-off-closure.rst
engine-r15,f745628,engine,GDS,31.6,0.0,8.4,1,0,12729.1,53087,73.0,second-closure.rst
sorter-r11,425ca63,sorter,GDS,37.2,0.0,10.4,4,0,109559.9,16878,85.0,second-closure.rst
engine-eco1,uncommitted,engine_eco,ECO,15.1,0.0,8.4,,0,,,,engine-eco.rst
engine-eco2,41e097b,engine_eco,ECO,-4.4,-33.1,8.4,,0,12757.4,53308,73.2,engine-eco.rst
engine-so6,e6a7b5e,engine,sign-off,40.8,,7.1,,0,12729.1,53087,73.0,second-closure.rst
engine-eco-so3,e6a7b5e,engine_eco,sign-off,4.6,,7.2,,0,12757.4,53308,73.2,engine-eco.rst
sorter-so4,e6a7b5e,sorter,sign-off,32.9,,10.6,,0,109559.9,16878,85.0,second-closure.rst
sorter-eco-so1,e6a7b5e,sorter_eco,sign-off,32.9,,10.6,,0,109559.9,16878,85.0,engine-eco.rst
engine-rel1,e6a7b5e,engine,release,40.8,,7.1,,0,12729.1,53087,73.0,second-closure.rst
sorter-hp1,b4bb7ec,sorter,global route,-45.3,-1382.8,4.2,,,109537.3,16888,85.0,flat-hold-attempt.rst
sorter-hp2,b4bb7ec+,sorter,global route,-43.0,-1714.9,8.7,,,109547.9,17079,85.0,flat-hold-attempt.rst
engine-eco3,b4bb7ec,engine_eco,ECO,7.5,0.0,8.4,,0,12757.4,53308,73.2,engine-eco.rst
sorter-r12,62acb55,sorter,GDS,39.7,0.0,11.4,,,109514.0,16571,85.0,flat-hold-attempt.rst
engine-so7,acbef14,engine,sign-off,40.8,,7.1,,0,12729.1,53087,73.0,release-1.0.rst
engine-eco-so4,acbef14,engine_eco,sign-off,12.9,,7.1,,0,12757.4,53308,73.2,engine-eco.rst
sorter-so5r,62acb55,sorter,sign-off (some groups),41.0,,11.4,,,109514.0,16571,85.0,flat-hold-attempt.rst
sorter-eco-so2r,62acb55,sorter_eco,sign-off (some groups),41.0,,11.4,,,109514.0,16571,85.0,engine-eco.rst
engine-rel2,c7933e2,engine,release,40.8,,7.1,,0,12729.1,53087,73.0,release-1.0.rst
engine-eco-rel1,c7933e2,engine_eco,release,12.9,,7.1,,0,12757.4,53308,73.2,release-1.0.rst
sorter-rel1,c7933e2,sorter,release,41.0,,11.4,,0,109514.0,16571,85.0,release-1.0.rst
sorter-eco-rel1,c7933e2,sorter_eco,release,41.0,,11.4,,0,109514.0,16571,85.0,release-1.0.rst
sorter-eco-so3r,785770c+,sorter_eco,signoff bench size placement frozen goals --record,,,,,,,,,release-1.0.1.rst
engine-rel3,f426b9b,engine,release,40.8,,7.1,,0,12729.1,53087,73.0,release-1.0.1.rst
engine-eco-rel2,f426b9b,engine_eco,release,12.9,,7.1,,0,12757.4,53308,73.2,release-1.0.1.rst
sorter-rel2,f426b9b,sorter,release,41.0,,11.4,,0,109514.0,16571,85.0,release-1.0.1.rst
sorter-eco-rel2,f426b9b,sorter_eco,release,41.0,,11.4,,0,109514.0,16571,85.0,release-1.0.1.rst
spare-t1,f426b9b+spare-trial.patch,engine,route,29.3,,8.3,,0,,,,spare-trial.rst
spare-t1-eco,f426b9b+spare-trial.patch,engine_eco,eco (stopped: 6 cells found no spare),,,,,,,,,spare-trial.rst
spare-t2-eco,f426b9b+spare-trial.patch,engine_eco,eco metal-only,-24.3,,8.6,,0,,,,spare-trial.rst
spare-t3,f426b9b+spare-trial.patch,engine,route,32.4,,7.6,,0,12906.1,54636,74.0,spare-trial.rst
spare-t3-eco,f426b9b+spare-trial.patch,engine_eco,eco metal-only,-29.3,,7.8,,0,,,,spare-trial.rst
spare-t4-eco,f426b9b+spare-trial.patch,engine_eco,eco metal-only,-32.8,,7.8,,0,,,,spare-trial.rst
spare-j1,5986850+,engine,placement (flag budgets; global route stopped at -156 ps),-157.0,,17.1,,,12349.4,49707,70.8,release-1.1.rst
spare-j2,5986850+,engine_eco,eco judge at global route (stopped: a compare not found),,,,,,,,,release-1.1.rst
spare-j4,5986850+,engine_eco,eco judge at global route (stopped: no NOR3x1 spare),,,,,,,,,release-1.1.rst
spare-j5,5986850+,engine_eco,eco judge at global route,-35.9,,10.1,,,12932.7,55040,74.2,release-1.1.rst
spare-j6,5986850+,engine_eco,eco judge at global route,4.6,,10.0,,,12930.5,54854,74.2,release-1.1.rst
spare-j7,5986850+,engine_eco,eco judge at global route (stopped: no AOI211x1 spare),,,,,,,,,release-1.1.rst
spare-j8,5986850+,engine_eco,eco judge at global route,5.5,,10.0,,,,,,release-1.1.rst
spare-j8b,5986850+,engine_eco,eco judge at global route,14.9,,10.0,,,,,,release-1.1.rst
spare-j9,5986850+,engine_eco,eco judge at global route,-1.4,,10.0,,,13062.8,55504,74.9,release-1.1.rst
engine-11,92bfde3,engine,final (flow),20.7,,9.0,,0,13062.8,55504,74.9,release-1.1.rst
engine-eco-11,92bfde3,engine_eco,eco metal-only (flow),18.1,,8.7,,0,13062.8,55504,74.9,release-1.1.rst
engine-so11,92bfde3,engine,sign-off,27.6,,9.0,,0,13062.8,55504,74.9,release-1.1.rst
engine-eco-so11,92bfde3,engine_eco,sign-off,27.0,,8.7,,0,13062.8,55504,74.9,release-1.1.rst
sorter-so11r,92bfde3,sorter,sign-off (some groups),39.5,,9.8,,,109485.9,16377,84.9,release-1.1.rst
sorter-eco-so11r,92bfde3,sorter_eco,sign-off (some groups),39.5,,9.8,,,109485.9,16377,84.9,release-1.1.rst
engine-rel11,49e666a,engine,release,27.6,,9.0,,0,13062.8,55504,74.9,release-1.1.rst
engine-eco-rel11,49e666a,engine_eco,release,27.0,,8.7,,0,13062.8,55504,74.9,release-1.1.rst
sorter-rel11,49e666a,sorter,release,39.5,,9.8,,0,109485.9,16377,84.9,release-1.1.rst
sorter-eco-rel11,49e666a,sorter_eco,release,39.5,,9.8,,0,109485.9,16377,84.9,release-1.1.rst
engine-12a,4df4686+,engine,clock tree,-134.5,-71349.9,9.9,,,12926.3,54872,74.1,memory-clock-gating.rst
engine-12b,4df4686+,engine,detailed route,-11.5,-58.7,9.9,0,,13089.4,55699,75.1,memory-clock-gating.rst
engine-12c,4df4686+,engine,global route,-17.9,-59.2,10.2,0,,13076.8,55720,75.0,memory-clock-gating.rst
engine-12d,4df4686+,engine,final,19.1,0.0,9.6,0,,13083.3,55551,75.0,memory-clock-gating.rst
engine-12e,4df4686+,engine,global route,-3.6,-7.0,10.6,0,,13096.2,55643,75.1,memory-clock-gating.rst
engine-12f,7301caf,engine,final,4.6,0.0,9.1,0,,13105.6,55799,75.2,memory-clock-gating.rst
engine-eco-12f,7301caf,engine_eco,final,-0.2,-0.2,9.1,,0,13105.6,55799,75.2,memory-clock-gating.rst
engine-eco-12g,7301caf+,engine_eco,final,4.6,0.0,9.1,,0,13105.6,55799,75.2,memory-clock-gating.rst
engine-eco-12i,7301caf+,engine_eco,final,4.6,0.0,9.1,,0,13105.6,55799,75.2,memory-clock-gating.rst
engine-so12,7301caf,engine,sign-off,20.9,,8.5,,0,13105.6,55799,75.2,memory-clock-gating.rst
engine-eco-so12,c69cbf0,engine_eco,sign-off (stopped after timing),20.9,,,,,13105.6,55799,75.2,memory-clock-gating.rst
engine-12j,c69cbf0+,engine,final,23.6,0.0,9.3,0,,13120.0,55694,75.2,memory-clock-gating.rst
engine-eco-12j,c69cbf0+,engine_eco,final,24.3,0.0,9.4,,0,13120.0,55694,75.2,memory-clock-gating.rst
engine-eco-12h,c69cbf0,engine_eco,final,4.6,0.0,9.1,,0,13105.6,55799,75.2,memory-clock-gating.rst
engine-so12j,4bc3a11,engine,sign-off (record),37.1,,8.6,,0,13120.0,55694,75.2,memory-clock-gating.rst
engine-eco-so12j,4bc3a11,engine_eco,sign-off (record),37.8,,8.6,,0,13120.0,55694,75.2,memory-clock-gating.rst
sorter-so12j,4bc3a11,sorter,sign-off (record; some groups),32.5,,12.6,,,109504.0,16381,85.0,memory-clock-gating.rst
sorter-eco-so12j,4bc3a11,sorter_eco,sign-off (record; some groups),32.5,,12.6,,,109504.0,16381,85.0,memory-clock-gating.rst
engine-rel12,1167e36,engine,release,37.1,,8.6,,0,13120.0,55694,75.2,release-1.2.rst
engine-eco-rel12,1167e36,engine_eco,release,37.8,,8.6,,0,13120.0,55694,75.2,release-1.2.rst
sorter-rel12,1167e36,sorter,release,32.5,,12.6,,0,109504.0,16381,85.0,release-1.2.rst
sorter-eco-rel12,1167e36,sorter_eco,release,32.5,,12.6,,0,109504.0,16381,85.0,release-1.2.rst
engine-1.2-at-800,1167e36,engine,sign-off timing at 800 ps,-15.9,,,,,,,,speed-grade.rst
engine-eco-1.2-at-800,1167e36,engine_eco,sign-off timing at 800 ps,-15.2,,,,,,,,speed-grade.rst
sorter-1.2-at-800,1167e36,sorter,sign-off timing at 800 ps,-20.5,,12.6,,,,,,speed-grade.rst
check-flat-1.2-at-800,1167e36,flat,flat check SS and FF,-26.4,-2231.1,8.6,,,,,,speed-grade.rst
engine-13a,2fd2de8,engine,detailed route,1.1,0.0,9.0,,,12919.2,54799,74.1,speed-grade.rst
sorter-13a,2fd2de8,sorter,global route (stopped),-42.2,-1785.3,3.8,,,109492.9,16317,84.9,speed-grade.rst
sorter-13c,2fd2de8+,sorter,global route (stopped),-64.2,-1807.7,8.6,,,109493.4,16376,84.9,speed-grade.rst
sorter-13d,ae42bf4,sorter,global route (stopped),-28.0,-661.7,10.3,,,109720.6,18198,85.1,speed-grade.rst
engine-13f,ae42bf4+,engine,sign-off timing,20.8,,8.8,,,13065.1,55622,74.9,speed-grade.rst
sorter-13f,ae42bf4+,sorter,sign-off timing,9.1,,8.4,,,109682.8,,85.1,speed-grade.rst
check-flat-13f,ae42bf4+,flat,flat check SS and FF,-18.7,-569.4,8.8,,,,,,speed-grade.rst
sorter-13g,a4a878e+,sorter,sign-off timing,30.6,,8.1,,,,,85.1,speed-grade.rst
check-flat-13g,a4a878e+,flat,flat check SS TT FF,20.5,0.0,-14.0,,,,,,speed-grade.rst
engine-eco-13h,a4a878e+,engine_eco,sign-off timing,18.8,,8.8,,,13065.1,55622,74.9,speed-grade.rst
sorter-13h,a4a878e+,sorter,sign-off timing,-2.9,,,,,109724.3,,85.1,speed-grade.rst
sorter-13j,a4a878e+,sorter,sign-off timing,2.3,,10.3,,,109716.0,,85.1,speed-grade.rst
check-flat-13j,a4a878e+,flat,flat check SS TT FF,18.2,0.0,-2.6,,,,,,speed-grade.rst
sorter-13k,a4a878e+,sorter,global route (stopped),-123.5,-9393.5,4.5,,,109703.6,,85.1,speed-grade.rst
sorter-14a,6c321a9,sorter,sign-off timing,27.2,,11.6,,,109713.9,,85.1,speed-grade.rst
check-flat-14a,6c321a9,flat,flat check SS TT FF,20.5,0.0,8.8,,,,,,speed-grade.rst
check-flat-14a-eco,6c321a9,flat,flat check SS TT FF (ECO engine),14.5,0.0,8.8,,,,,,speed-grade.rst
engine-15a,a32beb2,engine,route (ECO stage stopped),22.5,0.0,9.0,,,13032.5,56037,74.7,rtl-repairs.rst
sorter-15a,a32beb2,sorter,route,4.5,0.0,7.3,,,110162.3,21336,85.5,rtl-repairs.rst
engine-15b,b5d035f,engine,sign-off timing,13.1,,7.0,,,13016.9,56032,74.6,rtl-repairs.rst
sorter-15b,b5d035f+,sorter,global route (stopped),-78.3,-3425.1,10.3,,,110144.8,21318,85.5,rtl-repairs.rst
sorter-15c,b5d035f+,sorter,global route (overflow),-82.5,-4019.6,10.9,627 nets,,110208.3,21750,85.5,rtl-repairs.rst
sorter-15e,b5d035f,sorter,sign-off timing,26.4,,10.9,,,110141.7,21254,85.4,rtl-repairs.rst
sorter-15f,b5d035f+,sorter,route,-17.1,-268.0,9.3,,,110181.9,21715,85.5,rtl-repairs.rst
sorter-15g,b5d035f+,sorter,global route (stopped),-91.6,-4943.7,10.9,,,110188.0,21785,85.5,rtl-repairs.rst
engine-eco-15c,b5d035f,engine_eco,sign-off timing,12.8,,7.1,,,,,,rtl-repairs.rst
check-flat-15e,b5d035f,flat,flat check SS TT FF,12.3,0.0,7.0,,,,,,rtl-repairs.rst
check-flat-15e-eco,b5d035f,flat,flat check SS TT FF (ECO engine),12.0,0.0,7.0,,,,,,rtl-repairs.rst
