# After global placement: the input port buffers to their pins, then the
# spare groups, fixed where they stand
source [file join [file dirname [info script]] .. zsd_slice_1250_compact port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
