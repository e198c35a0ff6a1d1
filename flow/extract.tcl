# PARASITIC EXTRACTION IN A SESSION OF ITS OWN
# Extraction puts every net's wire into its own order and drops the router's
# patches, and the detailed router then cannot read some of the rewritten
# wires (DRT-1010, "Unsupported non-orthogonal wire", on nets that the ECO had
# not touched). A stage that routes again after it therefore reads the SPEF
# that this session writes, and its database keeps the router's own wires.
# Environment: STAGE_INPUT (database), SPEF (file to write).
set stage_input $::env(STAGE_INPUT)
source flow/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
