# EXTRACTION
# Sign-off's corners. The platform's RC script sets the via resistances to a
# tenth of the tech LEF's, so sign-off's values (ohms a cut) are set again
# before extraction. Capacitance is scaled for maximum RC at the slow corner
# and minimum RC at the fast one.
set rcx_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rcx_capacitance_scale {slow 1.12 fast 0.88}
