# Verona-LLRF sign-off configuration
include = "signoff/llrf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/llrf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/llrf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/llrf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/llrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrf_shift.sdc"]

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_so*"]
stage = "layout"
reason = "scan flops and chain wiring are added by the flow after synthesis"
