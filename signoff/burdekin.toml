include = "signoff/burdekin.limits.toml"
design = "$design"
patience = 4

# The five-lane build is a variant: -D design=designs/burdekin_lanes5.json
[vars]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/burdekin/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/burdekin/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/burdekin/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/burdekin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burdekin_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; the RTL ties scan_out low"

