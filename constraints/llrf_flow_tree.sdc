# Verona-LLRF scan port budgets for the built tree
# Read by the clock tree stage after the flow constraints. Budgeted from the
# scan clock's source, the ports would see the whole 1.7 ns tree as hold
# requirement, and hold repair would delay test_se into 1,730 scan enables
# that the shift mode never times. Counted from each scan tree's mean
# arrival, as the shift mode constraints count them, the flow repairs the
# same windows that sign-off checks.

# Scan inputs and outputs by tree
set scan_dsp [at_mean_arrival scan_clk_dsp]
set scan_evt [at_mean_arrival scan_clk_evt]
set scan_apb [at_mean_arrival scan_clk_apb]
set dsp_chains [get_ports {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5] test_se}]
set dsp_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5]}]
unset_input_delay [get_ports {test_si[*] test_se}]
unset_output_delay [get_ports {test_so[*]}]
set_input_delay {*}$scan_dsp -max 10.0 $dsp_chains
set_input_delay {*}$scan_dsp -min 0.0 $dsp_chains
set_output_delay {*}$scan_dsp -max 10.0 $dsp_outputs
set_output_delay {*}$scan_dsp -min 0.0 $dsp_outputs
set_input_delay {*}$scan_evt -max 10.0 [get_ports {test_si[6]}]
set_input_delay {*}$scan_evt -min 0.0 [get_ports {test_si[6]}]
set_output_delay {*}$scan_evt -max 10.0 [get_ports {test_so[6]}]
set_output_delay {*}$scan_evt -min 0.0 [get_ports {test_so[6]}]
set_input_delay {*}$scan_apb -max 10.0 [get_ports {test_si[7]}]
set_input_delay {*}$scan_apb -min 0.0 [get_ports {test_si[7]}]
set_output_delay {*}$scan_apb -max 10.0 [get_ports {test_so[7]}]
set_output_delay {*}$scan_apb -min 0.0 [get_ports {test_so[7]}]
