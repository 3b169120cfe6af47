run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,commit,note
jrx-place-3,jrx,place,0.003,0.000,0.092,,,417392,80.2,e4bef8c+uncommitted,partition placed-stage views; ideal clocks; IR estimate 0.68%
jrx-place-1,jrx,place,-0.034,-0.034,-0.238,,,412321,78.5,e4bef8c+uncommitted,stand-in partition abstract; ideal clocks
jrx-place-2,jrx,place,0.098,0.000,0.104,,,406239,80.0,e4bef8c+uncommitted,partition placed-stage views; ideal clocks
