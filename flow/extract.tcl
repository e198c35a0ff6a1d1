# PARASITIC EXTRACTION IN A SESSION OF ITS OWN
# Extraction puts every net's wire into its own order and drops the router's
# patches, and the detailed router then cannot read some of the rewritten
# wires (DRT-1010, "Unsupported non-orthogonal wire", on nets that the ECO had
# not touched). A stage that routes again after it therefore reads the SPEFs
# that this session writes, and its database keeps the router's own wires.
# Environment: STAGE_INPUT (database), SPEF_PREFIX (PREFIX.spef at nominal
# capacitance, PREFIX_slow.spef and PREFIX_fast.spef for the corners).
set stage_input $::env(STAGE_INPUT)
source flow/load.tcl
source flow/rc_corners.tcl
write_corner_spefs $::env(SPEF_PREFIX)
