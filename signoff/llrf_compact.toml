# Verona-LLRF sign-off configuration, compact outline
include = ["signoff/llrf.limits.toml", "signoff/llrf.common.toml", "signoff/llrf_compact.power.toml"]
name = "llrf-compact"
design = "design.json"
patience = 4

# Flow results
# OUTLINE=compact builds into build/compact.
[vars]
results = "build/compact/flow/results/ihp-sg13g2/llrf/base"
stage = "7_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# Area recovery
# The compact outline must come in 8% under the die of release 1.0.
[[goal]]
figure = "die_area_um2"
max = 2837000

# Power recovery
# Release 1.2 of the compact outline must draw 7.9% less than release 1.1
# (120.5 mW) on the workload.
[[goal]]
figure = "power_mw"
max = 111.0

# Drive mute bench
[[extra_bench]]
top = "llrf_mute_tb"
files = ["tb/llrf_mute_tb.sv"]
plusargs = ["+test=mute", "+test=edges", "+test=resets", "+test=restart", "+test=clear", "+test=faults"]

# Register and loop rule bench
[[extra_bench]]
top = "llrf_rules_tb"
files = ["tb/llrf_rules_tb.sv"]
plusargs = ["+test=commit_strobe", "+test=amp_clamp", "+test=early_marker", "+test=apb_reset", "+test=ff_update",
  "+test=fault_hold", "+test=scan_reset", "+test=capture_kly", "+test=scan_event", "+test=evt_release",
  "+test=rearm_align", "+test=commit_again", "+test=reset_kly", "+test=reset_capture", "+test=read_release",
  "+test=apb_dsp_held"]
