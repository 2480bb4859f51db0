include = "signoff/delavan.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/delavan/1_synth.v"
odb = "build/delavan/6_final.odb"
gds = "build/delavan/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/delavan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/delavan/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_out_n"]
modes = ["func"]
reason = "outside reset pins, released through reset_sync in each domain"
