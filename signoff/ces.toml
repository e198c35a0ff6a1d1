include = "signoff/ces.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ces.v"
odb = "build/flow/final/ces.odb"
gds = "build/flow/final/ces.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ces_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ces_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"
