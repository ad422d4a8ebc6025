# Registers whose next state eco/fault_mute.patch changes
# The ECO copies the fan-in cone of each, and of every new register, from
# release 1.3's netlist. Other registers whose cones read a new register only
# through the APB address decode keep release 1.2's logic, and the
# equivalence check of sign-off proves them against release 1.3's netlist.
u_apb.apb_prdata[5]
u_config.rb_data[7]
u_output.drive_i[*]
u_output.drive_q[*]
