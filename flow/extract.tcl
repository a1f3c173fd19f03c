# ======================================================================
# extract.tcl  Parasitic extraction of a routed database
# ======================================================================

# The kit's extraction rules hold no via resistance, and the technology
# LEF gives none either, so every cut would count as a short. The cuts
# take the resistances of the platform's RC settings (the same figures
# that sign-off's extraction sets) before extraction. Without them the
# update engine's clk insertion read 88 ps at SS against 122 ps from
# sign-off's parasitics, and the top was balanced to the lower figure.
proc cut_resistances {} {
    set handle [open [require_file $::rc_file]]
    set text [read $handle]
    close $handle
    set cuts [dict create]
    foreach {- layer value} [regexp -all -inline -line \
            {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
        # kilohms in the settings, ohms in the database
        dict set cuts $layer [expr {$value * 1000.0}]
    }
    if {[dict size $cuts] == 0} {
        error "extract.tcl: no via resistance in $::rc_file"
    }
    return $cuts
}

proc extract_layout {} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [cut_resistances] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extract.tcl: no cut layer $name"
        }
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_file $::rcx_rules]
}
