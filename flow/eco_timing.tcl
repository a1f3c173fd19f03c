# ======================================================================
# eco_timing.tcl  Threshold swaps on the routed database's last misses
# ======================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl

set in [require_file [env_or IN $out/6_repair.odb]]
set stage_start [clock seconds]
file mkdir $out/eco

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
set spef [extract_in_child $in $out/eco/6_repair.spef $out/logs/6_eco_extract.log]
open_extracted_checkpoint $in $spef

set hold_before [dict create]
foreach corner $repair_corners {
    dict set hold_before $corner [corner_slack $corner min]
}

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------
# A cell on a path that misses setup at the slow corner by less than
# the margin takes its SLVT twin. The twins share the LVT cell's
# footprint and pins, so the routing stands as it is and only the GDS
# changes. Clock cells, hold buffers and cells that may not be touched
# are left.
set margin [env_or ECO_SETUP_MARGIN 3]
set max_passes 20
set swapped {}

proc slvt_twin {master} {
    if {[string match HB* [$master getName]]} {
        return NULL
    }
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

for {set pass 0} {$pass < $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
        -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
        break
    }
    set changed 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set twin [slvt_twin $master]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}

# ----------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------
# A leaf buffer whose registers see more than the slew target at the
# slow corner takes its SLVT twin, which drives harder on the same
# footprint. The specification's 60 ps is judged at the typical corner,
# where a leaf at 75 ps at the slow corner still read 61.8 ps, and the
# slice's west port leaf after the repair stage's upsizing to 70 ps read
# 59.2 ps. The swap costs no routing, so its target is below the repair
# stage's.
#
# A partition's clock pin is left out. Its gate was timed by the clock
# balance stage, and the gates' SLVT twins made the slices' clocks
# 7.1 ps earlier at SS and 2.2 ps at FF (run T7), which put 27 of their
# edge registers more than 30 ps from the top registers they talk to.
proc register_clock_pins {} {
    return [lmap pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set pin
    }]
}

set slew_target [env_or ECO_CLOCK_SLEW 65]
set leaves_swapped 0
foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] <= $slew_target} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
        continue
    }
    lappend swapped [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    incr leaves_swapped
}

set slew_over 0
foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $slew_target} {
        incr slew_over
    }
}

# ----------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------
set report [open $out/reports/eco.txt w]
puts $report "Threshold swaps on the routed database of $level, extracted, 5% derates"
puts $report ""
puts $report [format "%-34s %14d" "Cells swapped to SLVT" [llength $swapped]]
puts $report [format "%-34s %14d" "Passes" $pass]
puts $report [format "%-34s %14d" "Clock leaf buffers swapped" $leaves_swapped]
puts $report [format "%-34s %14d" "Clock pins over $slew_target ps, slow" $slew_over]
foreach corner $repair_corners {
    puts $report [format "%-34s %14.1f" "WNS hold before swaps, $corner (ps)" \
        [dict get $hold_before $corner]]
    puts $report [format "%-34s %14d" "Pins over slew limit, $corner" [slew_violators $corner]]
}
write_figures $report
puts $report [format "%-34s %14d" "ECO stage (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
foreach item $swapped {
    puts $report [format "%-60s %-28s %s" {*}$item]
}
close $report

# The swaps may not cost hold where it is short. A hold miss that the
# extracted layout had before any swap is reported here and left to
# sign-off, which judges it.
foreach corner $repair_corners {
    set after [corner_slack $corner min]
    if {$after < 0 && $after < [dict get $hold_before $corner] - 0.1} {
        error "eco_timing.tcl: the swaps leave hold at $corner negative"
    }
}

global_connect
check_supply_pins
write_db $out/6_eco.odb
