run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,907e9a9,detailed placement,+62.6,0,n/a,0.099,n/a,19854,45519,first synthesis and placement at eight engines; ideal clocks at the slow corner
002,before 9c40774,final (r0: flow as first written),+26.0,0,+18.5,41,0,20350,n/a,trunk wire off M6 and M7 487 um of 10237
003,before 9c40774,final (r1: per-net trunk layers),+31.1,0,+16.0,24,0,20352,n/a,trunk wire off M6 and M7 46 um of 10335
004,before 9c40774,final (r2: clock range M6 from the floorplan on),+26.2,0,+17.5,66,0,20412,50147,trunk wire off M6 and M7 46 um of 10952; IR drop 2.21%
005,95c9d8f,final (r3),+31.3,0,+15.3,48,0,20331,50164,sign-off slack SS setup +47.4 ps and FF hold +12.9 ps; conformance rule 2 open on 462 pin-entry jogs
