# Reads a slice stitch report as the grade top's scan stitch does: tclsh stitch_slice_chains.tcl REPORT
source [file join [file dirname [info script]] .. .. flow stonefish_zsd_1250 slice_chains.tcl]
puts "slice chains: [slice_chain_lengths [lindex $argv 0] 8]"
