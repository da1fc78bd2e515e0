# Spare cell groups of the compact top, fixed before detailed placement
source [file join [file dirname [info script]] .. stonefish_zsd_1250_compact spares.tcl]
source [file join [file dirname [info script]] .. zsd_slice_1250_lp fixed_spares.tcl]
