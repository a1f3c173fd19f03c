# ======================================================================
# eco_repair.tcl  Slew, clock pin slew and hold repair after detailed route
# ======================================================================
# The repair at global route works on estimated wires. Some long nets
# meet the slew limit there and miss it once routed, and some hold
# paths that had their margin at global route lose it to the routed
# clock leaves. This stage judges the routed database on its extracted
# parasitics, repairs what misses, legalises the new and changed cells
# with every other cell locked, and routes the touched nets again.

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/corners.tcl

set in [require_file [env_or IN $out/6_route.odb]]
set stage_start [clock seconds]
file mkdir $out/eco

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
source $flow_dir/extract.tcl
set spef [extract_in_child $in $out/eco/6_route.spef $out/logs/6_repair_extract.log]
open_extracted_checkpoint $in $spef

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set slew_target [env_or ECO_CLOCK_SLEW 70]
proc clock_pins_over {target} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $target} {
            lappend over $pin
        }
    }
    return $over
}

set report [open $out/reports/eco_repair.txt w]
puts $report "Repair of $level after detailed route, extracted, 5% derates"
puts $report ""
puts $report [format "%-34s %14s" "Before repair" "Value"]
write_figures $report
foreach corner $repair_corners {
    puts $report [format "%-34s %14d" "Pins over slew limit, $corner" [slew_violators $corner]]
}
puts $report [format "%-34s %14d" "Clock pins over $slew_target ps, slow" \
    [llength [clock_pins_over $slew_target]]]

# The top's leaves and branches as the clock stage left them.
if {$level eq "sfe_top"} {
    source $flow_dir/clock_branches.tcl
    foreach clock {clk ring_clk} {
        puts $report [format "%-34s %s" "Leaf spread, $clock" \
            "[format_spread [leaf_bounds $clock [top_leaf_nets $clock]]] ps"]
        puts $report [format "%-34s %s" "Branch offsets, $clock" \
            [join [format_offsets [partition_offsets $clock [partition_branches $clock]]] ", "]]
    }
}
flush $report

# ----------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------
source $flow_dir/incremental_route.tcl
begin_incremental_route

# ----------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------
# Repair judges slew at the slow corner only. The fast corner's input
# pins hold up to 40% more capacitance, so on a long net the slew there
# reads up to 12% above the slow one (place18833/A: 321.6 ps slow,
# 359.0 ps fast, limit 320 ps). The partitions are repaired to 270 ps at
# the slow corner; the top's constraints already hold 160 ps.
if {$level ne "sfe_top"} {
    set_max_transition [env_or ECO_MAX_SLEW 270] [current_design]
}
repair_design -cap_margin 10

# ----------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------
# A leaf whose sinks see more than the target at the slow corner takes
# the next stronger clock buffer, step by step, until its worst sink
# meets the target or no stronger buffer is left. The stronger buffers
# are wider, so they are legalised and their nets routed again with the
# rest. A target of 75 ps left the slice's west port registers at
# 61.8 ps at TT against 60 ps: their leaf also drives a memory's two
# clock pins, 50 of its 58 fF.
set leaf_upsize {
    BUFx12f BUFx16f
    BUFx16f BUFx24
}
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 0} {
            continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set leaves_upsized {}
foreach pin [clock_pins_over $slew_target] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $leaves_upsized [$inst getName]] >= 0} {
        continue
    }
    set first [[$inst getMaster] getName]
    set slew_before [worst_sink_slew $net]
    while {[worst_sink_slew $net] > $slew_target} {
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $name -> size tag]
            || ![dict exists $leaf_upsize $size]} {
            break
        }
        set bigger [[ord::get_db] findMaster [dict get $leaf_upsize $size]_ASAP7_75t_$tag]
        if {$bigger eq "NULL"} {
            break
        }
        $inst swapMaster $bigger
    }
    if {[[$inst getMaster] getName] ne $first} {
        lappend leaves_upsized [$inst getName]
    }
    puts "eco_repair: clock leaf [$inst getName] $first -> [[$inst getMaster] getName],\
        [llength [$net getITerms]] pins, worst sink [format %.1f $slew_before] ->\
        [format %.1f [worst_sink_slew $net]] ps"
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------
# The hold buffers are freed for this repair only, as at global route.
# The top keeps 12 ps, for the partitions' views: hold into a slice
# read 4.2 ps better there than in flat timing (T8s, FF). Its input-port
# paths get more (port_hold.tcl).
set hold_cells [get_lib_cells -quiet HB*xp67_ASAP7_75t_$primary_tag]
if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
}
set hold_margin [env_or ECO_HOLD_MARGIN [expr {$level eq "sfe_top" ? 12 : 5}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
if {$level eq "sfe_top"} {
    source $flow_dir/port_hold.tcl
    repair_port_hold [env_or PORT_HOLD_MARGIN 20]
}
if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
}

# ----------------------------------------------------------------------
# Legalisation of the new and changed cells only
# ----------------------------------------------------------------------
legalize_around [unchanged_cells]

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------
set changes [instance_changes]
set rerouted [unroute_touched_nets $changes]
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
# With nothing touched, the routing stands as it is.
set route_start [clock seconds]
set markers 0
set drc_file $out/reports/eco_route_drc.rpt
if {$rerouted > 0} {
    set markers [route_touched_nets $drc_file]
}
set route_seconds [expr {[clock seconds] - $route_start}]
set antenna_count [check_antennas -report_file $out/reports/eco_antennas.txt]

restore_fill

puts $report ""
puts $report [format "%-34s %14s" "Edits" "Value"]
puts $report [format "%-34s %14d" "Cells added" [llength [dict get $changes added]]]
puts $report [format "%-34s %14d" "Cells resized" [llength [dict get $changes resized]]]
puts $report [format "%-34s %14d" "Cells moved by legalisation" [llength [dict get $changes moved]]]
puts $report [format "%-34s %14d" "Cells removed" [llength [dict get $changes removed]]]
puts $report [format "%-34s %14d" "Clock leaf buffers upsized" [llength $leaves_upsized]]
puts $report [format "%-34s %14d" "Nets routed again" $rerouted]
puts $report [format "%-34s %14d" "Router markers" $markers]
puts $report [format "%-34s %14s" "Antenna violations" $antenna_count]
puts $report [format "%-34s %14d" "Detailed route (s)" $route_seconds]
puts $report [format "%-34s %14d" "Repair stage (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
puts $report "The figures after repair are judged on the next stage's extraction"
puts $report "(eco.txt)."
close $report

if {$markers > 0} {
    write_db $out/6_repair_markers.odb
    error "eco_repair.tcl: $markers router markers, see $drc_file"
}
write_db $out/6_repair.odb
