# jrx_link layout picture of a stage, for the run records

source [file join [file dirname [file normalize [info script]]] common.tcl]
read_db $link_build/$::env(LINK_IMAGE_STAGE).odb
save_image -width 800 $::env(LINK_IMAGE_FILE)
