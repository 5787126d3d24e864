run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first-synthesis,74906bc+,flk_stream synth,-,-,-,-,-,268107.8,14290
first-synthesis,74906bc+,flk_top synth,-,-,-,-,-,494324.0,21946
first-placement,74906bc+,flk_stream place,0.079,0.000,-,-,-,337953.8,14290
first-placement,74906bc+,flk_top place,0.471,0.000,-,-,-,883222.7,21946
port-buffers,7d32143+,flk_stream synth,-,-,-,-,-,267630.7,14269
port-buffers,7d32143+,flk_top synth,-,-,-,-,-,502308.4,22488
port-buffers,7d32143+,flk_stream place,0.213,0.000,-,-,-,339245.6,14269
port-buffers,7d32143+,flk_top place,0.284,0.000,-,-,-,905692.2,22488
first-outline,68c94aa,flk_stream synth,-,-,-,-,-,270845.3,14467
first-outline,68c94aa,flk_top synth,-,-,-,-,-,502366.4,22503
first-outline,68c94aa,flk_stream place,0.224,0.000,-,0,-,342477.1,14467
first-outline,68c94aa,flk_top place,0.255,0.000,-,98680,-,882437.1,22503
outline-resize,68c94aa+,flk_stream place,0.171,0.000,-,0,-,343919.5,14467
outline-resize,68c94aa+,flk_top place,0.380,0.000,-,92663,-,959188.0,22503
top-congestion-before,6afbd0c,flk_stream place,0.189,0.000,-,0,-,343395.2,14397
top-congestion-before,6afbd0c,flk_top place,0.495,0.000,-,93221,-,965155.6,22503
top-congestion,6afbd0c+,flk_stream place,0.189,0.000,-,0,-,343395.2,14397
top-congestion,6afbd0c+,flk_top place,1.042,0.000,-,3620,-,722200.1,22503
framelock-fixes,c9a48b5,flk_stream place,-0.060,-0.268,-,-,-,344180.8,14458
framelock-fixes,c9a48b5,flk_top place,0.856,0.000,-,-,-,725076.0,22507
timer-mean-period,eef8916,flk_stream place,-0.060,-0.268,-,-,-,344180.8,14458
timer-mean-period,eef8916,flk_top place,0.765,0.000,-,5996,-,761957.3,23434
fifo-columns,513534d,flk_stream route,1.042,0.000,0.104,0,0,356326.4,-
fifo-columns,513534d,flk_top route,1.082,0.000,0.090,0,0,974414.4,-
clock-balance,db9bdea,flk_stream route,0.379,0.000,0.132,0,0,353566.7,-
clock-balance,db9bdea,flk_top route,1.169,0.000,0.144,0,0,729178.3,-
first-signoff,4a9b9ca,flk_stream signoff,0.680,0.000,0.040,0,0,353566.7,14458
first-signoff,4a9b9ca,flk_top signoff,1.366,0.000,0.007,0,0,729178.3,23434
routed-eco,7eb23aa,flk_stream signoff-slack,0.523,0.000,0.041,0,-,353425.0,-
routed-eco,7eb23aa,flk_top signoff-slack,0.783,0.000,0.039,0,-,727042.8,-
hierarchy-balance,7eb23aa+,flk_stream signoff-slack,0.523,0.000,0.041,0,-,353425.0,-
hierarchy-balance,7eb23aa+,flk_top signoff-slack,1.223,0.000,0.053,0,-,719870.0,-
hierarchy-balance-clean,d3e3d34+,flk_stream signoff-slack,0.697,0.000,0.055,0,-,353621.0,-
hierarchy-balance-clean,d3e3d34+,flk_top signoff-slack,0.755,0.000,0.097,0,-,723218.0,-
signoff-r1,1c6f625,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
signoff-r2,cf85529,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.0.1-r3,5e47ca2,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-1.0.1-r3,5e47ca2,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.1-r4,4c5fa42,flk_stream signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-1.1-r4,4c5fa42,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.1.1-r5,d1c0a96,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-1.1.1-r5,d1c0a96,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-1.1.1-r5,d1c0a96,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.1.1-r5,d1c0a96,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.2-r6,b584b1f,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-1.2-r6,b584b1f,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-1.2-r6,b584b1f,flk_stream_eco2 signoff,0.697,0.000,0.056,0,0,354022.1,15165
release-1.2-r6,b584b1f,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.2-r6,b584b1f,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-1.2-r6,b584b1f,flk_top_eco2 signoff,0.755,0.000,0.097,0,0,723218.0,26708
compact-d1,3dcde77,flk_stream route,0.713,0.000,0.232,0,0,353962.0,-
compact-d1,3dcde77,flk_top route,0.842,0.000,0.187,0,0,728049.8,-
compact-d3,1451bef,flk_top route,0.606,0.000,0.291,0,0,745357.3,-
compact-d4,687678c,flk_stream route,0.699,0.000,0.195,0,0,352291.2,-
compact-d4,687678c,flk_top route,1.308,0.000,0.244,0,0,700579.8,-
release-2.0-r7,6761f54,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-2.0-r7,6761f54,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-2.0-r7,6761f54,flk_stream_eco2 signoff,0.697,0.000,0.056,0,0,354022.1,15165
release-2.0-r7,6761f54,flk_stream_compact signoff,0.686,0.000,0.058,0,0,352291.2,15165
release-2.0-r7,6761f54,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-2.0-r7,6761f54,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-2.0-r7,6761f54,flk_top_eco2 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-2.0-r7,6761f54,flk_top_compact signoff,0.948,0.000,0.096,0,0,700579.8,26708
grade-150-g1,50c67e0+,flk_stream_150 signoff --only,0.010,0.000,0.058,0,0,347112.9,14581
grade-150-g2,3b40b84,flk_stream_150 signoff --only,0.320,0.000,0.052,0,0,348114.4,14245
grade-150-g2,3b40b84,flk_top_150 signoff --only,0.749,0.000,0.059,0,0,710760.0,26811
grade-150-g3,236bb98,flk_stream_150 signoff --only,0.254,0.000,0.040,0,0,347060.0,14230
grade-150-g3,236bb98,flk_top_150 signoff --only,0.632,0.000,0.015,0,0,711250.0,26638
grade-150-g3,39e3ddb,flk_stream_150 signoff --only,0.266,0.000,0.057,0,0,348920.0,14230
grade-150-g4,1259a6d,flk_top_150 signoff --only,0.460,0.000,0.080,0,0,715840.0,26638
grade-150-g5,38b03bb,flk_top_150 signoff --only,0.459,0.000,0.075,0,0,712466.0,26638
release-3.0-r8,c71c44f,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-3.0-r8,c71c44f,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-3.0-r8,c71c44f,flk_stream_eco2 signoff,0.697,0.000,0.056,0,0,354022.1,15165
release-3.0-r8,c71c44f,flk_stream_compact signoff,0.686,0.000,0.058,0,0,352291.2,15165
release-3.0-r8,c71c44f,flk_stream_150 signoff,0.266,0.000,0.057,0,0,348923.6,14230
release-3.0-r8,c71c44f,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r8,c71c44f,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r8,c71c44f,flk_top_eco2 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r8,c71c44f,flk_top_compact signoff,0.948,0.000,0.096,0,0,700579.8,26708
release-3.0-r8,c71c44f,flk_top_150 signoff (by hand),0.459,0.000,0.075,0,0,712465.9,26638
release-3.0-r9,612513b,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-3.0-r9,612513b,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-3.0-r9,612513b,flk_stream_eco2 signoff,0.697,0.000,0.056,0,0,354022.1,15165
release-3.0-r9,612513b,flk_stream_compact signoff,0.686,0.000,0.058,0,0,352291.2,15165
release-3.0-r9,612513b,flk_stream_150 signoff,0.266,0.000,0.057,0,0,348923.6,14230
release-3.0-r9,612513b,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r9,612513b,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r9,612513b,flk_top_eco2 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.0-r9,612513b,flk_top_compact signoff,0.948,0.000,0.096,0,0,700579.8,26708
release-3.0-r9,612513b,flk_top_150 signoff,0.459,0.000,0.075,0,0,712465.9,26638
release-3.1-r10,7bdc2e5,flk_stream signoff,0.697,0.000,0.055,0,0,353621.1,15059
release-3.1-r10,7bdc2e5,flk_stream_eco1 signoff,0.697,0.000,0.056,0,0,353918.7,15113
release-3.1-r10,7bdc2e5,flk_stream_eco2 signoff,0.697,0.000,0.056,0,0,354022.1,15165
release-3.1-r10,7bdc2e5,flk_stream_compact signoff,0.686,0.000,0.058,0,0,352291.2,15165
release-3.1-r10,7bdc2e5,flk_stream_150 signoff,0.266,0.000,0.057,0,0,348923.6,14230
release-3.1-r10,7bdc2e5,flk_stream_31 signoff,0.297,0.000,0.059,0,0,351353.1,14230
release-3.1-r10,7bdc2e5,flk_top signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.1-r10,7bdc2e5,flk_top_eco1 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.1-r10,7bdc2e5,flk_top_eco2 signoff,0.755,0.000,0.097,0,0,723218.0,26708
release-3.1-r10,7bdc2e5,flk_top_compact signoff,0.948,0.000,0.096,0,0,700579.8,26708
release-3.1-r10,7bdc2e5,flk_top_150 signoff,0.459,0.000,0.075,0,0,712465.9,26638
release-3.1-r10,7bdc2e5,flk_top_31 signoff,0.619,0.000,0.069,0,0,714492.6,26638
mends-sources,47fe5d5+,flk_stream_21 route,0.699,0.000,0.195,0,0,352291.2,14483
mends-first,5555a8c,flk_stream_21 route,0.424,0.000,0.219,0,0,360280.0,14806
mends-first,5555a8c,flk_top_21 route,0.884,0.000,0.260,0,0,-,23461
mends-first,5555a8c,flk_stream_32 route,0.277,0.000,0.214,0,0,357808.8,-
mends-first,5555a8c,flk_top_32 route,0.655,0.000,0.223,0,0,-,23375
mends-whole-pixels,714076d,flk_stream_21 route,0.706,0.000,0.226,0,0,356678.4,14691
mends-whole-pixels,714076d,flk_top_21 route,1.594,0.000,0.254,0,0,719012.2,23461
mends-whole-pixels,714076d,flk_stream_32 route,0.308,0.000,0.224,0,0,355673.2,13922
mends-whole-pixels,714076d,flk_top_32 route,0.575,0.000,0.187,0,0,737680.6,23375
release-2.1-3.2-r11,4bec18c,flk_stream_21 signoff,0.699,0.000,0.043,0,0,356678.4,14691
release-2.1-3.2-r11,3584acc,flk_top_21 signoff,1.308,0.000,0.106,0,0,719012.2,23461
release-2.1-3.2-r11,4bec18c,flk_stream_32 signoff,0.304,0.000,0.052,0,0,355673.2,13922
release-2.1-3.2-r11,3584acc,flk_top_32 signoff,0.536,0.000,0.083,0,0,737680.6,23375
area-a1,e735e48+,flk_stream_21 grt,0.425,0.000,0.151,0,-,357237,14691
area-a1,e735e48+,flk_stream_32 grt,0.324,0.000,0.132,0,-,356054,13922
area-a2,e735e48+,flk_stream_21 grt,0.504,0.000,0.124,0,-,354595.4,14691
area-a2,e735e48+,flk_stream_32 grt,0.301,0.000,0.128,0,-,351525.5,13922
area-a3,e735e48+,flk_stream_21 route,0.341,0.000,0.201,0,0,354404.9,14691
area-a3,e735e48+,flk_stream_32 route,0.212,0.000,0.209,0,0,350819.7,13922
area-a4,e735e48+,flk_stream_21 route,0.232,0.000,0.223,0,0,351752.3,14691
area-a4,e735e48+,flk_stream_32 route,0.207,0.000,0.184,0,0,351830.3,13922
area-flow,681acca,flk_stream_21 route,0.232,0.000,0.223,0,0,351752.3,14691
area-flow,681acca,flk_top_21 route,1.138,0.000,0.219,0,0,709689.9,23461
area-flow,681acca,flk_stream_32 route,0.207,0.000,0.184,0,0,351830.3,13922
area-flow,681acca,flk_top_32 route,0.702,0.000,0.237,0,0,721733.8,23375
area-flow,c817c9a,flk_top_21 route,1.179,0.000,0.212,0,0,717225.1,23461
area-flow,c817c9a,flk_top_32 route,0.398,0.000,0.264,0,0,738054.4,23375
release-2.1-3.2-r12,9145880,flk_stream_21 signoff,0.251,0.000,0.052,0,0,351752.3,14691
release-2.1-3.2-r12,569935e,flk_top_21 signoff,1.150,0.000,0.092,0,0,717225.1,23461
release-2.1-3.2-r12,9145880,flk_stream_32 signoff,0.148,0.000,0.044,0,0,351830.3,13922
release-2.1-3.2-r12,569935e,flk_top_32 signoff,0.405,0.000,0.077,0,0,738054.4,23375
