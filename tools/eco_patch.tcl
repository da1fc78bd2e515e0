# Functional patch of the routed slice, sourced by flow/zsd_slice/eco.tcl
# laypnr's update_netlist pairs registers, SRAMs and ports by name, proves
# nets of the new netlist equal to nets of the database where it can, and
# brings in only the gates whose signals are new. A copy of fan-in cones by
# gate structure matched 5,353 of 13,048 register and port inputs as changed
# on a 7-bit trial change, because repair had rebuilt logic after synthesis.
update_netlist $::env(ECO_SCAN_NETLIST)
