# SRAM CLOCK TAPS ON THE ROUTED DATABASE (flow/sram_retap.tcl)
# A tap moves one level towards the root when its routed offset falls under
# the clock tree stage's trim window at the slow corner, or under this bound
# at the fast corner. The bound is the least fast offset that DIN hold needs
# (0.26 ns, make check-clocks) with 0.04 ns kept for the change of wires that
# the move brings. A move must keep the slow offset inside the trim window.
set retap_fast_least 0.30
set retap_route_threads 4
