include = "signoff/burdekin.limits.toml"
design = "design.json"
patience = 4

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

# FIVE LANES
[[extra_bench]]
top = "burdekin_tb"
files = ["tb/burdekin_tb.sv"]
defines = ["BURDEKIN_LANES=5"]
plusargs = ["+test=workload", "+test=single_channel", "+test=fast_input"]
