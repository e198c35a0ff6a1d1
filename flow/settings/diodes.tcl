# SRAM PIN DIODES (flow/sram_diodes.tcl, base flow and ECO revision)
set diode_cell sg13g2_antennanp
set diode_macro_reach 30.0      ;# um, a diode this near an SRAM input already guards it
set diode_gate_reach 6.0        ;# um, the same beside a gate that an SRAM drives
set diode_search_y 30.0         ;# um, rows searched above and below the pin
set diode_search_x 60.0         ;# um, along each row
set diode_route_threads 12
