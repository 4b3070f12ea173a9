# the node's and top's pins are placed with the floorplan, so the flow skips
# its first placement and the chains are stitched after the second
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
