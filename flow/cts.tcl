# Verona-LLRF steps after the clock tree
source $::env(LLRF_ROOT)/flow/skew.tcl

# Read the constraints for the built tree
# Port budgets count from the built tree's mean arrival and the scan trees
# get their own clocks, so the constraints are read again here and written
# with this stage. Timing is repaired at global routing, in a fresh session:
# clock groups read again in the session that built the tree are not
# applied by the timer, which then times functional against scan clocks.
set ::clock_tree_built 1
read_sdc $::env(LLRF_FLOW_SDC)

# Budget the scan ports from the scan trees
read_sdc $::env(LLRF_ROOT)/constraints/llrf_flow_tree.sdc
