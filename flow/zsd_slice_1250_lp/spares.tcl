# Spare cell groups of the compact slice, fixed before detailed placement
source [file join [file dirname [info script]] .. zsd_slice_1250_compact spares.tcl]
source [file join [file dirname [info script]] fixed_spares.tcl]
