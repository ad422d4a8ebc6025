# Verona-LLRF sign-off configuration, release 1.3
# Release 1.3 is release 1.2's routed database with the drive mute added by
# a functional ECO (make mute). Its RTL is rtl/ with eco/fault_mute.patch
# applied, in build/fault-mute/rtl.
include = ["signoff/llrf.limits.toml", "signoff/llrf.common.toml", "signoff/llrf_compact.power.toml"]
name = "llrf-mute"
design = "eco/design.json"
patience = 4

[vars]
results = "build/compact/flow/results/ihp-sg13g2/llrf/base"
synth_results = "build/fault-mute/flow/results/ihp-sg13g2/llrf/base"
stage = "8_mute"

[files]
synth = "$synth_results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# Drive mute bench
[[extra_bench]]
top = "llrf_mute_tb"
files = ["tb/llrf_mute_tb.sv"]
plusargs = ["+test=mute", "+test=edges", "+test=resets", "+test=restart", "+test=clear", "+test=faults"]

# Goals of release 1.2, held by release 1.3
[[goal]]
figure = "die_area_um2"
max = 2837000

[[goal]]
figure = "power_mw"
max = 111.0

# Release 1.2's layout
# The ECO keeps the ports, pins, outline, every placed cell and the clock
# tree of release 1.2 (run r23's 7_eco, which make rebuilds). It removes the
# gates of the old cones that drive nothing once the cones of release 1.3's
# netlist are in, and the clock tree gains the three new registers as sinks.
[frozen]
start = "build/compact/flow/results/ihp-sg13g2/llrf/base/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Functional ECO of the drive mute: gates of replaced cones removed, three registers added on clock leaves"
except = [
  # Old cone of u_output.drive_i[0], a buffer between stage 8 and stage 9
  "place20632",
  # Old cone of u_config.rb_data[7], the STATUS readback bit that now reads muted
  "_216022_",
  "_216024_",
  "_216026_",
  "_216027_",
  "_216030_",
  "_216032_",
  "_216034_",
  "_216037_",
  "_216038_",
  "_216041_",
  "_216043_",
  # Old cone of u_apb.apb_prdata[5], the CONTROL readback bit that now reads fault_mute
  "_192083_",
  "_192138_",
  "_192139_",
  # New registers, each a sink of an existing clock leaf
  "u_apb.staged_control[5]$_DFFE_PN0P_",
  "u_capture.muted$_DFFE_PN0P_",
  "u_config.cfg_fault_mute$_DFFE_PN0P_",
]
