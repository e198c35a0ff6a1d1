# ANTENNA SPLIT (flow/antenna_split.tcl, base flow and ECO revision)
set split_route_threads 4       ;# the reroute after the split buffers are placed
