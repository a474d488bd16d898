# After global placement: port buffers to their pins, then scan stitching by location
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
