# ======================================================================
# sfe_slice.tcl  ECO revision of the slice, no change
# ======================================================================

source [file join [file dirname [file normalize [info script]]] partition.tcl]
