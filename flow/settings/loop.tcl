# INTEGRATOR LOOP MARGIN
# The anti-windup ECO lengthens the integrator loop by about 0.83 ns (release
# 1.0: +1.009 ns in the base, +0.182 ns in the ECO revision), so the base must
# keep at least +1.0 ns routed at sign-off's slow corner. The tree, global-route
# and ECO stages of the base repair the loop against that much more setup
# uncertainty at its capture pins. The ECO revision's repair sets
# LOOP_SETUP_MARGIN=0, since its loop only needs to meet the clock.
set loop_setup_margin 1.0
