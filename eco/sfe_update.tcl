# ======================================================================
# sfe_update.tcl  ECO revision of the update engine, no change
# ======================================================================

source [file join [file dirname [file normalize [info script]]] partition.tcl]
