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

# Opens a routed database with both corners on its extracted
# parasitics. The SDC comes after the parasitics, since its port delays
# take the register nearest the clock's mean arrival as their reference,
# and without wires a different register is chosen than sign-off's
# (the slice's coef_addr[0] hold read +9.5 ps here against -0.2 ps at
# sign-off).
proc open_extracted_checkpoint {path spef} {
    read_db [require_file $path]
    read_corner_views
    foreach corner $::repair_corners {
        read_spef -corner $corner [require_file $spef]
    }
    set_stage_derates
    set ::clock_tree_built 1
    read_stage_sdc
    set_corner_rc
    set_stage_dont_use
    set_propagated_clock [all_clocks]
}

# Extracts a routed database in a session of its own, which keeps the
# caller's database whole: extraction drops the router's patches.
proc extract_in_child {path spef log} {
    set ::env(IN) $path
    set ::env(SPEF) $spef
    exec openroad -exit -no_init -threads 4 $::flow_dir/extract_spef.tcl > $log 2>@1
    return [require_file $spef]
}

# Pins over their slew limit at each corner, from the checker's own
# violator list.
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            incr count
        }
    }
    return $count
}
