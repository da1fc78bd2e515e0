# After global placement: the input port buffers to their pins, then the
# spare groups
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
