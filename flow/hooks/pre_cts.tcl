# Clock wires priced on M5, where the tree is routed

set_wire_rc -clock -layer M5
