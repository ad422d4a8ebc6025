# Verona-LLRF sign-off configuration
include = ["signoff/llrf.limits.toml", "signoff/llrf.common.toml"]
design = "design.json"
patience = 4

# Flow results
# Point these at another run or stage with -D, e.g. -D stage=3_place for
# the crossing and structure checks on the placed database.
[vars]
results = "build/flow/results/ihp-sg13g2/llrf/base"
stage = "7_eco"

# The signed-off layout is the routed database after the ECO stage
# (make eco, eco-gds); -D stage=6_final judges the flow's own result.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# Supply feed
# The block's supply pins are the TopMetal2 straps, which run east-west
# across the core. The chip joins them at both ends, at the core's west
# and east edges, so each strap is fed there and not along its length.
# Strap positions follow the core area and the grid pitch of 50.4 um.
[power]
sources.VDD = [
  ["TopMetal2", 20.0, 69.3], ["TopMetal2", 2110.0, 69.3],
  ["TopMetal2", 20.0, 119.7], ["TopMetal2", 2110.0, 119.7],
  ["TopMetal2", 20.0, 170.1], ["TopMetal2", 2110.0, 170.1],
  ["TopMetal2", 20.0, 220.5], ["TopMetal2", 2110.0, 220.5],
  ["TopMetal2", 20.0, 270.9], ["TopMetal2", 2110.0, 270.9],
  ["TopMetal2", 20.0, 321.3], ["TopMetal2", 2110.0, 321.3],
  ["TopMetal2", 20.0, 371.7], ["TopMetal2", 2110.0, 371.7],
  ["TopMetal2", 20.0, 422.1], ["TopMetal2", 2110.0, 422.1],
  ["TopMetal2", 20.0, 472.5], ["TopMetal2", 2110.0, 472.5],
  ["TopMetal2", 20.0, 522.9], ["TopMetal2", 2110.0, 522.9],
  ["TopMetal2", 20.0, 573.3], ["TopMetal2", 2110.0, 573.3],
  ["TopMetal2", 20.0, 623.7], ["TopMetal2", 2110.0, 623.7],
  ["TopMetal2", 20.0, 674.1], ["TopMetal2", 2110.0, 674.1],
  ["TopMetal2", 20.0, 724.5], ["TopMetal2", 2110.0, 724.5],
  ["TopMetal2", 20.0, 774.9], ["TopMetal2", 2110.0, 774.9],
  ["TopMetal2", 20.0, 825.3], ["TopMetal2", 2110.0, 825.3],
  ["TopMetal2", 20.0, 875.7], ["TopMetal2", 2110.0, 875.7],
  ["TopMetal2", 20.0, 926.1], ["TopMetal2", 2110.0, 926.1],
  ["TopMetal2", 20.0, 976.5], ["TopMetal2", 2110.0, 976.5],
  ["TopMetal2", 20.0, 1026.9], ["TopMetal2", 2110.0, 1026.9],
  ["TopMetal2", 20.0, 1077.3], ["TopMetal2", 2110.0, 1077.3],
  ["TopMetal2", 20.0, 1127.7], ["TopMetal2", 2110.0, 1127.7],
  ["TopMetal2", 20.0, 1178.1], ["TopMetal2", 2110.0, 1178.1],
  ["TopMetal2", 20.0, 1228.5], ["TopMetal2", 2110.0, 1228.5],
  ["TopMetal2", 20.0, 1278.9], ["TopMetal2", 2110.0, 1278.9],
  ["TopMetal2", 20.0, 1329.3], ["TopMetal2", 2110.0, 1329.3],
  ["TopMetal2", 20.0, 1379.7], ["TopMetal2", 2110.0, 1379.7],
]
sources.VSS = [
  ["TopMetal2", 20.0, 44.1], ["TopMetal2", 2110.0, 44.1],
  ["TopMetal2", 20.0, 94.5], ["TopMetal2", 2110.0, 94.5],
  ["TopMetal2", 20.0, 144.9], ["TopMetal2", 2110.0, 144.9],
  ["TopMetal2", 20.0, 195.3], ["TopMetal2", 2110.0, 195.3],
  ["TopMetal2", 20.0, 245.7], ["TopMetal2", 2110.0, 245.7],
  ["TopMetal2", 20.0, 296.1], ["TopMetal2", 2110.0, 296.1],
  ["TopMetal2", 20.0, 346.5], ["TopMetal2", 2110.0, 346.5],
  ["TopMetal2", 20.0, 396.9], ["TopMetal2", 2110.0, 396.9],
  ["TopMetal2", 20.0, 447.3], ["TopMetal2", 2110.0, 447.3],
  ["TopMetal2", 20.0, 497.7], ["TopMetal2", 2110.0, 497.7],
  ["TopMetal2", 20.0, 548.1], ["TopMetal2", 2110.0, 548.1],
  ["TopMetal2", 20.0, 598.5], ["TopMetal2", 2110.0, 598.5],
  ["TopMetal2", 20.0, 648.9], ["TopMetal2", 2110.0, 648.9],
  ["TopMetal2", 20.0, 699.3], ["TopMetal2", 2110.0, 699.3],
  ["TopMetal2", 20.0, 749.7], ["TopMetal2", 2110.0, 749.7],
  ["TopMetal2", 20.0, 800.1], ["TopMetal2", 2110.0, 800.1],
  ["TopMetal2", 20.0, 850.5], ["TopMetal2", 2110.0, 850.5],
  ["TopMetal2", 20.0, 900.9], ["TopMetal2", 2110.0, 900.9],
  ["TopMetal2", 20.0, 951.3], ["TopMetal2", 2110.0, 951.3],
  ["TopMetal2", 20.0, 1001.7], ["TopMetal2", 2110.0, 1001.7],
  ["TopMetal2", 20.0, 1052.1], ["TopMetal2", 2110.0, 1052.1],
  ["TopMetal2", 20.0, 1102.5], ["TopMetal2", 2110.0, 1102.5],
  ["TopMetal2", 20.0, 1152.9], ["TopMetal2", 2110.0, 1152.9],
  ["TopMetal2", 20.0, 1203.3], ["TopMetal2", 2110.0, 1203.3],
  ["TopMetal2", 20.0, 1253.7], ["TopMetal2", 2110.0, 1253.7],
  ["TopMetal2", 20.0, 1304.1], ["TopMetal2", 2110.0, 1304.1],
  ["TopMetal2", 20.0, 1354.5], ["TopMetal2", 2110.0, 1354.5],
]
