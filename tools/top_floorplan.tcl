# Floorplan hook of the grade top (PRE_FLOORPLAN_TCL, set in flow.mk)

# Port buffers kept
# The repair at placement took out the only buffer behind wgt_data[6] and wgt_data[14] and
# rebuilt the logic that it fed onto the ports' own nets, so both ports met an AO22 with no
# buffer between (sign-off's port_buffers item). laypnr then keeps every port's buffer through
# its repairs. The setting stays in the database for the later stages.
set_opt_config -keep_port_buffers 1
