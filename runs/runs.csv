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
