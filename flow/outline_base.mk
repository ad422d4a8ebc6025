# Verona-LLRF outline of release 1.0

# Die and core
# The outline of the RTL freeze (run r04), where the synthesized cells and
# macros filled 56% of the core at a width 1.5 times the height and a
# 17.5 um margin.
export DIE_AREA = 0 0 2152.625 1432.635
export CORE_AREA = 17.76 18.9 2135.04 1413.72
export LLRF_UTILIZATION = 56.0
export LLRF_DIE_AREA_MAX = 3083926

# Placement density
# The cells fill about 45% of the area that macros and halos leave; a
# target density of 0.55 keeps them near their nets without crowding the
# pin edges.
export PLACE_DENSITY = 0.55
