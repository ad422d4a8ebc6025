# Verona-LLRF: func-mode additions for the hand-off timing model
#
# Read after the func constraints when the timing models are written and by
# both sides of the timing-model check (make timing-model-check), never by
# the flow or by sign-off.
#
# test_mode is held at 0 by case analysis in func mode, so the select pin of
# each test clock multiplexer makes no transition. The delay calculator still
# merges the output slew of the select arc into the slew of the clock root:
# the test_mode net reaches the select pins with about 1.0 ns of slew at the
# slow corner, and the select arc then gives the root a late slew of 0.104 ns
# against 0.084 ns from the clock input (clk_apb). Late clock paths come out
# up to 11 ps longer than early ones on the same wires. The timing model keeps
# one clock-to-output table for early and late arrivals alike and can't carry
# that difference, so its early arrivals fell that much after the block's.
# Sign-off keeps the longer late slew, which is pessimistic for the block.
set_disable_timing -from S -to X [get_cells {u_clk_dsp_mux.u_cell u_clk_evt_mux.u_cell u_clk_apb_mux.u_cell}]
