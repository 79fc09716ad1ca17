run,level,rtl,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
port-1,rbp_port,dca8006,synthesis,13014,+0.004,,,,,1939,rbp_port_first.rst
port-1,rbp_port,dca8006,placement,12980,+0.070,0.000,not timed,0.099,not routed,2229,rbp_port_first.rst
banks-1,rbp_top,44a512b,synthesis,37908,-0.013,,,,,6245,staging_banks.rst
banks-2,rbp_top,44a512b,synthesis,45624,-0.038,,,,,7802,staging_banks.rst
banks-4,rbp_top,44a512b,synthesis,61870,-0.044,,,,,10745,staging_banks.rst
banks-4,rbp_top,44a512b,placement,60589,-0.008,-0.010,not timed,0.099,not routed,12045,staging_banks.rst
port-2,rbp_port,424e655,placement,12651,+0.116,0.000,not timed,0.100,not routed,2197,rbp_top_east_edge.rst
top-1,rbp_top,424e655,placement,,-0.319,-1.400,not timed,,not routed,,rbp_top_east_edge.rst
top-2,rbp_top,424e655,placement,44215,-0.005,-0.005,not timed,0.100,not routed,8627,rbp_top_east_edge.rst
port-4,rbp_port,0d00b60,placement,15631 placed instances,+0.094,0.000,not timed,,not routed,,reset_select.rst
top-4,rbp_top,0d00b60,placement,92563 placed instances,-0.020,-0.026,not timed,,not routed,,reset_select.rst
top-route-11,rbp_top,dda991a,detailed route,,-0.017,,not timed,0.094,23,,rbp_top_route.rst
port-3,rbp_port,e73ef5f,placement,14611,+0.094,0.000,not timed,0.100,not routed,2318,rbp_top_route.rst
top-3,rbp_top,e73ef5f,placement,82757,-0.020,-0.026,not timed,0.095,not routed,12759,rbp_top_route.rst
port-5,rbp_port,1c05b51,final,,+0.041,0.000,met (flow),0,0,,closure.rst
port-6,rbp_port,e11775e,sign-off,,+0.055,0.000,-0.119 (shift),0,0,2473,closure.rst
port-7,rbp_port,3115667,sign-off,14884,+0.052,0.000,met,0,0,,closure.rst
port-8,rbp_port,e0a1ffd,sign-off,15245,+0.037,0.000,+0.010,0,0,2433,closure.rst
top-12,rbp_top,4257d0c,global route,,,,not timed,failed (GRT-0232),not routed,,closure.rst
top-13,rbp_top,4257d0c,final,67539,+0.027,0.000,met (flow),0,4,,closure.rst
top-15,rbp_top,b489c15,final,,+0.022,0.000,7 misses (flow),0,3,,closure.rst
top-16,rbp_top,b489c15,sign-off,,+0.025,0.000,-0.057 (shift),0,0,10342,closure.rst
top-18,rbp_top,b489c15,final,,+0.014,0.000,11 misses (flow),0,0,,closure.rst
top-20,rbp_top,aec59db,final,,+0.024,0.000,met (flow),0,0,,closure.rst
top-21,rbp_top,aec59db,final,,+0.014,0.000,-0.006 (flow),0,0,,closure.rst
top-22,rbp_top,e0a1ffd,sign-off,67359,-0.001 (scan output; registers +0.024),-0.001,+0.001,0,0,10520,closure.rst
port-9,rbp_port,ec7442f,synthesis,12928,+0.006,,,,,2432,buffer_reset.rst
top-23,rbp_top,e0a1ffd,cts (east pin),,,,,,,,closure_2.rst
top-24,rbp_top,e0a1ffd,final (exp6),67291,+0.035,0.000,+0.001,not read,not read,10550,closure_2.rst
top-25,rbp_top,ec7442f,final (exp7),,+0.033,0.000,-0.001,not read,not read,,closure_2.rst
top-26,rbp_top,ec7442f,final (exp3-9),69293,+0.036,0.000,+0.010,7 (global; 0 after detailed route),0,10687,closure_2.rst
top-28,rbp_top,71b39b8+density,final (exp5),,+0.046,0.000,+0.004,1 (global; 0 after detailed route),0,11888,closure_2.rst
port-10,rbp_port,71b39b8,sign-off (release 1.0),15556,+0.035,0.000,+0.011,not read,0 (sign-off drc),2511,release_1_0.rst
top-29,rbp_top,71b39b8,sign-off (release 1.0),74739,+0.028,0.000,+0.010,not read,0 (sign-off drc),11911,release_1_0.rst
top-30,rbp_top,c275dc5+hold margin 5,final (rec_r1),,,,,,,,closure_3.rst
top-31,rbp_top,5a215cb,final (rec_r2),69428,+0.027,0.000,+0.005,not read,not read,11504,closure_3.rst
top-32,rbp_top,a68c5d2+prio-1,final (rep),71175,+0.036,0.000,+0.003,not read,not read,11619,pop_priority.rst
top-33,rbp_top,af13f80,final (rec_r3),71003,+0.027,0.000,+0.005,not read,not read,11596,closure_3.rst
port-11,rbp_port,af13f80,sign-off (release 1.1),15556,+0.035,0.000,+0.011,not read,0 (sign-off drc),2511,release_1_1.rst
top-34,rbp_top,af13f80,sign-off (release 1.1),71003,+0.031,0.000,+0.003,not read,0 (sign-off drc),11596,release_1_1.rst
eco-1,rbp_top_eco1,26237ef,ECO 1 layout,72592,+0.003,0.000,+0.014,not read,0 (router),11746,eco_1.rst
port-12,rbp_port,da24d30,sign-off (release 1.2 step 1),15556,+0.035,0.000,+0.011,not read,0 (sign-off drc),2511,release_1_2.rst
top-35,rbp_top,26237ef,sign-off (release 1.1's top in release 1.2 step 2),71003,+0.031,0.000,+0.003,not read,0 (sign-off drc),11596,release_1_2.rst
eco-2,rbp_top_eco1,26237ef,sign-off (release 1.2 step 2),72592,+0.016,0.000,+0.008,not read,0 (sign-off drc),11746,release_1_2.rst
port-13,rbp_port,dd7bbd3,sign-off (release 1.2),15556,+0.035,0.000,+0.011,not read,0 (sign-off drc),2511,release_1_2.rst
top-36,rbp_top,dd7bbd3,sign-off (release 1.1's top in release 1.2),71003,+0.031,0.000,+0.003,not read,0 (sign-off drc),11596,release_1_2.rst
eco-3,rbp_top_eco1,dd7bbd3,sign-off (release 1.2),72592,+0.016,0.000,+0.008,not read,0 (sign-off drc),11746,release_1_2.rst
rec-a1,rbp_top,6d48b3f,clock tree; scan flops resizable,69705,,,,not routed,not routed,,recovery.rst
rec-s1,rbp_top,6d48b3f,clock tree; chains stitched after the tree,66141,,,,not routed,not routed,,recovery.rst
rec-a3,rbp_top,35d76e9,clock tree; calibrated wire RC,65783,,,,not routed,not routed,,recovery.rst
rec-a4,rbp_top,35d76e9,clock tree; forecast wires and slack spent on area,67147,,,,not routed,not routed,,recovery.rst
rec-a6,rbp_top,35d76e9,routed repair; density 0.40,66545,+0.033,0.000,+0.015,0,not checked,,recovery.rst
rec-a7,rbp_top,35d76e9,routed repair; density 0.55,65216,+0.023,0.000,+0.015,2,not checked,11215,recovery.rst
rec-a9,rbp_top,35d76e9,routed repair; density 0.55 and placement repair sizes only,65710,+0.029,0.000,+0.015,0,not checked,,recovery.rst
rec-a10,rbp_top,35d76e9,routed repair; density 0.65,64723,+0.026,0.000,+0.015,1,not checked,11174,recovery.rst
rec-a12,rbp_top,35d76e9,routed repair; density 0.75,65364,+0.047,0.000,+0.015,0,not checked,11257,recovery.rst
rec-a13,rbp_top,35d76e9,routed repair; density 0.65 and a higher price of speed,66144,+0.035,0.000,+0.015,3,not checked,11342,recovery.rst
rec-a14,rbp_top,35d76e9,routed repair; density 0.65 and scan-enable tree by place,66592,+0.032,0.000,+0.015,0,not checked,11333,recovery.rst
rec-a15,rbp_top,35d76e9,routed repair; density 0.65 with partition rec-a11,65209,+0.018,0.000,+0.015,0,not checked,11237,recovery.rst
rec-trial,rbp_top,35d76e9,final; flat insertion 332.3 ps,65185,+0.058,0.000,+0.014,not read (build folder removed),not checked,11250,recovery.rst
rec-gate,rbp_top,4723250 with every SRAM gated,final; flat insertion 363.5 ps,65507,+0.033,0.000,+0.015,not read (build folder removed),not checked,11248,recovery.rst
rec-trial2,rbp_top,4723250,final; flat insertion 352.0 ps,65677,,,,5,not checked,11256,recovery.rst
rec-x10,rbp_top,4723250,final; clock trunk on M6 and M7 and flat insertion 347.2 ps,65679,+0.012,0.000,+0.009,5,not checked,11240,recovery.rst
rec-a1,rbp_port,6d48b3f,final; hold without padding and routed aim 12 ps,15374,,,,not read (build folder removed),not checked,,recovery.rst
rec-a3,rbp_port,35d76e9,final; narrow interface and chains after the tree,15134,+0.030,0.000,+0.012,not read (build folder removed),not checked,,recovery.rst
rec-a6,rbp_port,35d76e9,final; platform wire RC,15202,+0.030,0.000,+0.012,not read (build folder removed),not checked,,recovery.rst
rec-a8,rbp_port,35d76e9,final; no hold margin before routing,15209,+0.029,0.000,+0.012,not read (build folder removed),not checked,,recovery.rst
rec-a11,rbp_port,35d76e9,final; placer keeps none of its buffers,14887,+0.028,0.000,+0.012,not read (build folder removed),not checked,2415,recovery.rst
rec-a16,rbp_port,35d76e9,final; scan-enable tree by place,14889,+0.026,0.000,+0.012,not read (build folder removed),not checked,2419,recovery.rst
rec-gate,rbp_port,4723250,final; register file clocks gated,15212,+0.032,0.000,+0.012,not read (build folder removed),not checked,2438,recovery.rst
rec-trial2,rbp_port,4723250,final; rx_clk root beside its pin,15217,,,,0,not checked,2439,recovery.rst
sg-trial800,rbp_port,ce9b0f2,final; constraints at 0.8 ns,15193,+0.0075,0.000,not read,2,not checked,2436,speed_grade.rst
sg-trial800,rbp_top,ce9b0f2,final; constraints at 0.8 ns; flat insertion 331.8 ps,65461,+0.0120,0.000,+0.0067,1,not checked,11257,speed_grade.rst
sg-A,rbp_top,ce9b0f2+SRAM gates,final; SRAM clocks gated with gates beside the macros; flat insertion 347.2 ps,64412,+0.0173,0.000,+0.0039,3,not checked,11222,speed_grade.rst
sg-C,rbp_top,ce9b0f2+SRAM gates,final; A and a trunk of 4 BUFx16f to the sinks' centre with the tree built on listed nets; flat insertion 600.8 ps,not counted,-0.1377,,-0.0374,5,not checked,12741,speed_grade.rst
sg-D,rbp_top,ce9b0f2+SRAM gates,final; A and the same trunk held with the tree built below it; flat insertion 435.7 ps,not counted,+0.0055,0.000,-0.0010,6,not checked,11239,speed_grade.rst
sg-E,rbp_top,ce9b0f2+SRAM gates,final; A and copies of every clock gate over 64 registers; flat insertion 404.3 ps,not counted,-0.0038,,-0.0032,10,not checked,11404,speed_grade.rst
sg-F,rbp_top,ce9b0f2+SRAM gates,final; A with a skew limit of 60 ps; flat insertion 347.2 ps,64412,+0.0173,0.000,+0.0039,3,not checked,11222,speed_grade.rst
sg-H,rbp_top,ce9b0f2+SRAM gates,final; A with tree buffers of BUFx8 and up; flat insertion 338.4 ps,64634,+0.0139,0.000,+0.0026,2,not checked,11229,speed_grade.rst
sg-I,rbp_top,ce9b0f2,final; trial800 with tree buffers of BUFx8 and up; flat insertion 334.2 ps,65274,+0.0160,0.000,-0.0029,1,not checked,11255,speed_grade.rst
sg-J,rbp_top,ce9b0f2+data SRAM gates,final; only the eight staging data macros gated; H's tree buffers; flat insertion 349.5 ps,65205,+0.0125,0.000,-0.0010,1,not checked,11242,speed_grade.rst
rel-1.4-first,rbp_port,a9733c9,final; release 1.4 first recorded (did not land); sign-off at 0.8 ns (rbp_port_1250),15193,+0.0090,0.000,+0.0003,2,clean,2436,release_1_4.rst
rel-1.4-first,rbp_top,a9733c9,final; release 1.4 first recorded (did not land); sign-off at 0.8 ns (rbp_top_1250); flat insertion 331.8 ps,65461,+0.0173,0.000,+0.0122,1,clean,11257,release_1_4.rst
sg-K,rbp_port,a9733c9+shift hold after the tree,final; hold repaired in shift mode after the tree; shift hold +11.5 ps,not counted,+0.0079,0.000,+0.0069,not read,not checked,not read,speed_grade.rst
sg-K,rbp_top,a9733c9+shift hold after the tree,final; K's partition; flat insertion 356.0 ps; clock slew 93.9 ps,not counted,+0.0174,0.000,+0.0090,not read,not checked,not read,speed_grade.rst
sg-L,rbp_port,a3d88ce,final; release partition with the shift-mode hold ECO (SHIFT_HOLD_ECO=1); no end under 10 ps,15194,+0.0090,0.000,+0.0072,2,not checked,not read,speed_grade.rst
sg-L,rbp_top,a3d88ce,final; L's partition; flat insertion 341.2 ps,not counted,+0.0150,0.000,+0.0049,not read,not checked,not read,speed_grade.rst
sg-M,rbp_top,a3d88ce,final; ECO left off; both levels' DEFs equal release 1.4's; flat insertion 331.8 ps,65461,+0.0120,0.000,+0.0067,1,not checked,11257,speed_grade.rst
sg-N,rbp_top,5688ae0,final; release partition; clock gates in SLVT; flat insertion 329.5 ps,65593,+0.0222,0.000,+0.0128,2,not checked,not read,speed_grade.rst
sg-O,rbp_top,5688ae0,final; L's partition; clock gates in SLVT; flat insertion 335.7 ps,65442,+0.0164,0.000,+0.0072,2,not checked,not read,speed_grade.rst
rel-1.4,rbp_port,5688ae0,final; release 1.4 sign-off at 0.8 ns (rbp_port_1250),15193,+0.0090,0.000,+0.0003,2,clean,2436,release_1_4.rst
rel-1.4,rbp_top,5688ae0,final; release 1.4 sign-off at 0.8 ns (rbp_top_1250); flat insertion 329.5 ps,65593,+0.0309,0.000,+0.0108,2,clean,11288,release_1_4.rst
rel-1.5,rbp_port,a5997b9,final; release 1.5 sign-off at 0.8 ns (rbp_port_1250); the DEF of release 1.4,15193,+0.0090,0.000,+0.0003,2,clean,2436,release_1_5.rst
rel-1.5,rbp_top,a5997b9,final; release 1.5 sign-off at 0.8 ns (rbp_top_1250); the DEF of release 1.4,65593,+0.0309,0.000,+0.0108,2,clean,11288,release_1_5.rst
