# ====================================================================
# global_place_post.tcl : capture flops, spares, then scan chains,
# after placement
# ====================================================================

source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
