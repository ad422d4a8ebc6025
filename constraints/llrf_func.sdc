# Verona-LLRF functional mode

# clk_dsp
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]

# clk_evt
create_clock -name clk_evt -period 8.0 [get_ports clk_evt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_evt]

# clk_apb
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional clocks at the root multiplexers, scan enable off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports test_se]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Probe input
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 3.75 [get_ports probe_*]
set_input_delay {*}$dsp -min 0.4 [get_ports probe_*]

# Drive output
set_output_delay {*}$dsp -max 3.3 [get_ports drive_*]
set_output_delay {*}$dsp -min -0.2 [get_ports drive_*]

# Timing events
set evt [at_mean_arrival clk_evt]
set_input_delay {*}$evt -max 4.0 [get_ports evt_*]
set_input_delay {*}$evt -min 0.5 [get_ports evt_*]

# APB
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 5 lie in the clk_dsp tree, chain 6 in clk_evt and chain 7 in clk_apb.
set dsp_chains [get_ports {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5]}]
set dsp_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5]}]
set_input_delay -clock clk_dsp 0.0 $dsp_chains
set_output_delay -clock clk_dsp 0.0 $dsp_outputs
set_input_delay -clock clk_evt 0.0 [get_ports {test_si[6]}]
set_output_delay -clock clk_evt 0.0 [get_ports {test_so[6]}]
set_input_delay -clock clk_apb 0.0 [get_ports {test_si[7]}]
set_output_delay -clock clk_apb 0.0 [get_ports {test_so[7]}]

# Outside shift test_si reaches only deselected scan inputs, so bound it
# like an asynchronous port and check no hold. test_so needs no exception:
# its gate holds it at 0 while test_mode is 0.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_si*]
# Scan inputs are held steady outside shift.
set_false_path -hold -from [get_ports test_si*]

# Crossings between clk_dsp and clk_evt
# Every crossing ends in a two-stage synchronizer or in data held stable by
# its handshake, so bound the skew to one clk_evt period and check no hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_evt] -to [get_clocks clk_dsp]
# Same bound toward clk_evt.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_evt]
# Synchronizer takes any arrival into clk_dsp.
set_false_path -hold -from [get_clocks clk_evt] -to [get_clocks clk_dsp]
# Synchronizer takes any arrival into clk_evt.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_evt]

# Crossings between clk_dsp and clk_apb
# Same scheme, bounded to one clk_dsp period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
# Same bound toward clk_apb.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_apb]
# Synchronizer takes any arrival into clk_dsp.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
# Synchronizer takes any arrival into clk_apb.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_apb]

# Asynchronous resets
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_evt 0.0 [get_ports rst_evt_n]
set_input_delay -clock clk_apb 0.0 [get_ports rst_apb_n]

# Each raw reset asserts at any time and is released through a two-stage
# synchronizer, so bound it to one period of its clock and check no hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_dsp_n]
# Same scheme for the clk_evt reset.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_evt_n]
# Same scheme for the clk_apb reset.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_apb_n]
# Release is synchronized, so removal is met by construction.
set_false_path -hold -from [get_ports {rst_dsp_n rst_evt_n rst_apb_n}]
