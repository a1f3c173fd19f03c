# ======================================================================
# handoff_abstract.tcl  LEF and one corner's timing view of the top
# ======================================================================

source [file dirname [file normalize [info script]]]/session.tcl

set corner [env_or CORNER ""]
if {$corner ni {slow typical fast}} {
    error "handoff_abstract.tcl: CORNER must be slow, typical or fast, not '$corner'"
}
if {$level ne "sfe_top"} {
    error "handoff_abstract.tcl: the partitions' views come from flow/abstract.tcl"
}

# ----------------------------------------------------------------------
# Top at one corner
# ----------------------------------------------------------------------
# Only this corner is loaded, the partitions' views included. With
# several, the fast view takes the slow delays and hides hold misses.
read_db [require_file [env_or IN $out/6_final.odb]]
read_timing_views $corner
read_spef [require_file [env_or SPEF $out/abstract/${level}_$corner.spef]]

# The SDC comes after the parasitics, so that its port delays take the
# same reference register as sign-off. Its port driver would be counted
# into every arc of the view, on top of the chip's own driver, so
# set_driving_cell is skipped.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [stage_sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
file mkdir $out/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $out/abstract/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}

# ----------------------------------------------------------------------
# Measured insertion delay
# ----------------------------------------------------------------------
# Measured as flow/abstract.tcl measures the partitions: the mean
# arrival of each clock at the top's own registers, counted from the
# clock's port, with the port driven by the top's clock buffer. One
# line a clock: port, mean, earliest and latest register in ps, and the
# register count.
set clock_buffer BUFx12f_ASAP7_75t_$primary_tag
set insertion [open $out/abstract/${level}_$corner.insertion w]
puts $insertion "# ${level} clock insertion at the $corner corner, ps (written by flow/handoff_abstract.tcl from [file tail [env_or IN 6_final.odb]])"
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "handoff_abstract.tcl: clock [get_name $clock] has [llength $sources] sources"
    }
    set source [lindex $sources 0]
    set port [get_full_name $source]
    set_driving_cell -lib_cell $clock_buffer -pin Y [get_ports $port]

    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {[dict size $pins] == 0} {
        error "handoff_abstract.tcl: clock $name reaches no register"
    }
    set port_arrival [lindex [dict values [dict get \
        [::clock_arrival::at_vertex [lindex [$source vertices] 0] rise 1] $name]] 0]
    set times [lmap {pin corners} $pins {
        expr {([lindex [dict values $corners] 0] - $port_arrival) * 1e12}
    }]
    puts $insertion [format "%s %.1f %.1f %.1f %d" $port \
        [expr {([lindex [dict values $means] 0] - $port_arrival) * 1e12}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
close $insertion
