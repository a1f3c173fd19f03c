# ======================================================================
# timing.tcl  Port path slack of the ECO top, extracted
# ======================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl

set in   [require_file [env_or IN $out/6_final.odb]]
set spef [require_file [env_or SPEF [file rootname $in].spef]]

# Functional mode alone, as sign-off reads it: scan_en and test_mode
# stay held at 0.
read_db $in
read_corner_views
foreach corner $repair_corners {
    read_spef -corner $corner $spef
}
set_stage_derates
set ::clock_tree_built 1
read_sdc [stage_sdc]
set_corner_rc
set_propagated_clock [all_clocks]

proc worst {corner side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -corner $corner]
    if {[llength $paths] == 0} {
        error "timing.tcl: no $side path $args at $corner"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set groups [list \
    "Error bus in"  [list -from [get_ports {err_valid err_sign[*]}]] \
    "Samples out"   [list -to [get_ports {out_valid out_data[*]}]]]

set report [open $out/reports/eco_timing.txt w]
puts $report "Port paths of $level, extracted, 5% derates, [file tail [stage_sdc]]"
puts $report ""
puts $report [format "%-14s %-6s %-6s %10s  %s" "Ports" "Corner" "Check" "Slack (ps)" "Worst endpoint"]
set missed {}
foreach {label options} $groups {
    foreach corner $repair_corners {
        foreach {check side} {setup max hold min} {
            lassign [worst $corner $side {*}$options] slack endpoint
            puts $report [format "%-14s %-6s %-6s %10.1f  %s" $label $corner $check $slack $endpoint]
            if {$slack < 0} {
                lappend missed "$label $check at $corner"
            }
        }
    }
}
puts $report ""
foreach corner $repair_corners {
    foreach {check side} {setup max hold min} {
        set slack [corner_slack $corner $side]
        puts $report [format "%-34s %10.1f" "WNS $check, $corner (ps)" $slack]
        if {$slack < 0} {
            lappend missed "whole top $check at $corner"
        }
    }
}
close $report

foreach {label options} $groups {
    report_checks {*}$options -path_delay max -corner slow -fields {slew cap fanout} \
        -digits 1 >> $out/reports/eco_timing_paths.txt
    report_checks {*}$options -path_delay min -corner fast -digits 1 >> $out/reports/eco_timing_paths.txt
}

if {[llength $missed] > 0} {
    error "timing.tcl: [join $missed {, }] missed"
}
