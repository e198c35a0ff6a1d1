# ECO
# Hold on extracted wires is repaired with a smaller margin than before the
# tree's wires were known.
set eco_hold_margin 0.05
set eco_clock_slew 0.13         ;# ns at the slow corner, under the 150 ps limit
