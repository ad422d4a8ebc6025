# Verona-LLRF sign-off settings of both outlines

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/llrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrf_shift.sdc"]

# Scan
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_so*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin before the power grid and stitches the eight chains after global placement, so the synthesized netlist has neither. Functional mode holds test_se and test_mode low, and the shift itself is tested by scripts/scan_shift_sim.sh."

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_evt_n", "rst_apb_n"]
to = ["u_rst_dsp_sync.stage*", "u_rst_evt_sync.stage*", "u_rst_apb_sync.stage*", "u_staged_reset_sync.stage*"]
reason = "Each raw reset asserts asynchronously and is released through a two-stage llrf_reset_sync in its own domain. The staged-register clear takes rst_apb_n | rst_dsp_n through its own synchronizer in clk_apb, so it is low only while both resets are asserted."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_dsp_n", "rst_evt_n", "rst_apb_n"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets reach the flops directly and the tester holds them inactive through the shift. The foreign-reset copies are forced to 0 in test_mode."

# Foreign resets
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dsp_sync.stage2", "u_rst_evt_sync.stage2", "u_rst_apb_sync.stage2"]
to = ["u_dsp_sees_apb_reset.stage1", "u_dsp_sees_evt_reset.stage1", "u_apb_sees_dsp_reset.stage1", "u_evt_sees_dsp_reset.stage1"]
reason = "Each domain sees the other domains' resets through a two-stage llrf_sync of their active level, assertion included, so crossing ends are cleared synchronously at an edge of their own clock. The copies have no reset of their own and follow the level also while their own domain is in reset."

# Commit and readback handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_apb.rb_req", "u_config.commit_ack", "u_config.rb_ack"]
to = ["u_config.u_commit_req_sync.stage1", "u_config.u_rb_req_sync.stage1", "u_apb.u_commit_ack_sync.stage1", "u_apb.u_rb_ack_sync.stage1"]
reason = "Four-phase request and acknowledge levels of the commit and of the readback, each taken through a two-stage llrf_sync in the receiving domain."

# Timing events
[[crossing]]
scheme = "synchroniser"
from = ["u_event_rx.marker_toggle", "u_event_rx.fault_req", "u_event_rx.overrun_flag", "u_event_rx.marker_ack", "u_event_rx.fault_ack"]
to = ["u_event_rx.u_marker_sync.stage1", "u_event_rx.u_fault_sync.stage1", "u_event_rx.u_overrun_sync.stage1", "u_event_rx.u_marker_ack_sync.stage1", "u_event_rx.u_fault_ack_sync.stage1"]
reason = "The turn marker crosses as a toggle with an acknowledge toggle back, the fault as a held four-phase request, and the sticky overrun flag as a level, each through a two-stage llrf_sync."

# Commit data
[[crossing]]
scheme = "qualified"
from = ["u_apb.staged_*"]
to = ["u_config.cfg_*", "u_config.cmd_arm_pulse", "u_config.cmd_rearm_pulse"]
reason = "The staged registers are held stable while a commit is pending, and the shadow registers load them only at a turn boundary after the synchronized commit request, in one edge."

# Readback
[[crossing]]
scheme = "qualified"
from = ["u_apb.rb_addr"]
to = ["u_config.serve_addr"]
reason = "The readback address is held while the request is raised, and clk_dsp takes it only once the synchronized request arrives."

[[crossing]]
scheme = "qualified"
from = ["u_config.rb_data", "u_config.rb_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "Status and capture words return by the readback handshake. clk_dsp holds data and error stable until the request drops, and clk_apb samples them only after the synchronized acknowledge."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB protection attributes are accepted and ignored, as the register interface specifies."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, so its two low bits are ignored."

# Decks
# The kit's extra rules run flat, one rule file to a core, and two of their
# six files had not finished after 90 minutes on this 3.1 mm2 die (run r07).
# They are left out, as the release does for blocks of over 10,000 cells;
# the main rules run in full.
[decks]
extra_rules = false
