# ======================================================================
# sfe_top_vt.tcl  Threshold swaps on the routed ECO top
# ======================================================================
# The twins share their cell's footprint and pins, so the routing
# stands as it is and only the GDS changes.

source [file dirname [file dirname [file normalize [info script]]]]/flow/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl

set in [require_file [env_or IN $out/6_eco.odb]]
set stage_start [clock seconds]
file mkdir $out/eco

set spef [extract_in_child $in $out/eco/6_eco.spef $out/logs/6_vt_extract.log]
open_extracted_checkpoint $in $spef

# A twin needs a timing view as well as a layout: RVT has views for the
# flops alone.
proc twin {inst tag} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_$tag twin]
        || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc swap {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}

# Cells of a path up to its endpoint's, ports and partitions left out
proc path_cells {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 0 end-1] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getName] in $cells} {
            continue
        }
        lappend cells [$inst getName]
    }
    return $cells
}

set err_ports [get_ports {err_valid err_sign[*]}]
set report [open $out/reports/eco_vt.txt w]
puts $report "Threshold swaps on the routed ECO top of $level, extracted, 5% derates"
puts $report ""

# ----------------------------------------------------------------------
# Error bus setup
# ----------------------------------------------------------------------
# Path ends go stale with the first swap, so the cells are gathered
# first.
proc failing_cells {margin args} {
    set cells {}
    foreach path [find_timing_paths {*}$args -slack_max $margin -group_path_count 100 \
            -endpoint_path_count 1] {
        foreach name [path_cells $path] {
            if {$name ni $cells} {
                lappend cells $name
            }
        }
    }
    return $cells
}

# The spares are LVT. A spare on an error-bus path with less than the
# margin of setup slack at the slow corner takes its SLVT twin.
set margin [env_or ECO_SETUP_MARGIN 30]
set to_slvt {}
foreach name [failing_cells $margin -from $err_ports -path_delay max -corner slow] {
    set inst [[block] findInst $name]
    set master [twin $inst SL]
    if {$master ne "NULL" && [string match spare_buf_* $name]} {
        swap $inst $master
        lappend to_slvt $name
    }
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------
# Rerouting in the east channel changed the wires of the clock leaves
# beside slice 2, and a few short hops lost their hold margin at the
# fast corner. The launching flops
# take the RVT twin, which is slower at every corner. A swap that costs
# a setup miss at the slow corner is undone.
set to_rvt {}
for {set pass 0} {$pass < 5} {incr pass} {
    set count [llength $to_rvt]
    foreach name [failing_cells 0 -path_delay min -corner fast] {
        set inst [[block] findInst $name]
        set master [twin $inst R]
        if {$master eq "NULL"} {
            continue
        }
        set before [$inst getMaster]
        swap $inst $master
        if {[sta::worst_slack -corner slow -max] < 0} {
            swap $inst $before
            continue
        }
        lappend to_rvt $name
    }
    if {[llength $to_rvt] == $count} {
        break
    }
}

puts $report [format "%-34s %14s" "Item" "Value"]
puts $report [format "%-34s %14d" "Spares swapped to SLVT" [llength $to_slvt]]
puts $report [format "%-34s %14d" "Cells swapped to RVT" [llength $to_rvt]]
write_figures $report
puts $report [format "%-34s %14d" "Swap stage (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
puts $report "SLVT: [join $to_slvt {, }]"
puts $report "RVT: [join $to_rvt {, }]"
close $report

write_db $out/6_vt.odb
