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
