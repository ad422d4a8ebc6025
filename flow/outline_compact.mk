# Verona-LLRF compact outline

# Die and core
# The macros, their halos and channels are those of the 1.0 outline, and
# the 8% of die area comes out of the standard-cell field between them
# (see the plan, section Area and core size). The die is exactly 1.5 times
# as wide as high, and the core keeps the 1.0 margins, rounded down to
# whole sites and rows.
export DIE_AREA = 0 0 2062.5 1375.0
export CORE_AREA = 17.76 18.9 2044.8 1353.24
export LLRF_UTILIZATION = 61.5
export LLRF_DIE_AREA_MAX = 2837000

# Placement density
# The placed cells fill about 51% of the field. A target of 0.60 leaves
# them about the same room to gather around their nets, relative to the mean,
# as 0.55 did in the 1.0 outline.
export PLACE_DENSITY = 0.60
