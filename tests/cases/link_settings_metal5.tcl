# jrx_link settings with signals routed up to Metal5, which check_floorplan must refuse

source [file join [file dirname [file normalize [info script]]] .. .. flow jrx_link settings.tcl]
set link_max_routing_layer Metal5
