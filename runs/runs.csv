run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,907e9a9,detailed placement,+62.6,0,n/a,0.099,n/a,19854,45519,first synthesis and placement at eight engines; ideal clocks at the slow corner
