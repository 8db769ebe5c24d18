# Occlusion filler sign-off configuration
include = "signoff/occlusion_filler.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/occlusion_filler/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/occlusion_filler.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/occlusion_filler.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops after the floorplan and stitches eight chains after global placement"

# Scan ports in functional operation
# The specification budgets the scan ports in shift mode only. The constraints
# give them the same share of the period in every mode (10 of 40 ns, 2.083 ns
# at 8.333 ns), so that they are timed rather than cut while scan_en is low.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.083]
output_ns = [0.0, 2.083]
driver = "sg13g2_buf_4"
load_ff = 10
