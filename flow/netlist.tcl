# Verona-LLRF netlist clean-up
# Remove the buffers that ABC adds before the core is sized from the cell
# area, so that utilization counts logic and macros only.
remove_buffers
