# Verona-LLRF function checks of release 1.3 without the locked APB run
# The locked testbench's test=apb holds CONTROL[5] reserved and fails on
# release 1.3, which stops coverage and mutants in signoff/llrf_mute.toml
# (listed in signoff/pending). This configuration measures both on the
# other eleven locked runs and the drive mute bench. It signs nothing off.
include = ["signoff/llrf.limits.toml", "signoff/llrf.common.toml"]
name = "llrf-mute-function"
design = "eco/design_function.json"

[[extra_bench]]
top = "llrf_mute_tb"
files = ["tb/llrf_mute_tb.sv"]
plusargs = ["+test=mute", "+test=edges", "+test=resets", "+test=restart", "+test=clear", "+test=faults"]
