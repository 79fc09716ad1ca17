run,level,rtl,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
port-1,rbp_port,dca8006,synthesis,13014,+0.004,,,,,1939,rbp_port_first.rst
port-1,rbp_port,dca8006,placement,12982,+0.070,0.000,not timed,0.099,not routed,2852,rbp_port_first.rst
