# ======================================================================
# sfe_top_vt.tcl  Threshold swaps and hold buffers on the ECO top
# ======================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl
source $flow_dir/incremental_route.tcl
source [file dirname [file normalize [info script]]]/clock_hold.tcl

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
puts $report "Threshold swaps and hold buffers on the routed ECO top of $level, extracted, 5% derates"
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
# margin of setup slack at the slow corner takes its SLVT twin. The
# twins share their cell's footprint and pins, so their routing stands.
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
# In run X1 the east trunk of clk (clk_side_e to clk_trunk_esnn) carried
# up to 7 fF more than in the base, its wires unchanged: the error bus
# now runs down the east channel beside it. The east registers' clock
# came 17 ps later, and hold at FF missed by up to 4.4 ps. A flop that
# took its RVT twin there changed a clock net's cells, so hold is
# repaired on the data side alone, with the hold buffers freed as in
# the flow's repair stage.
# The margin is the repair stage's at the top (flow/eco_repair.tcl): flat
# timing across the hierarchy reads hold at FF 6 to 9 ps below the top's
# own figure on the partitions' views (T7: +7.5 against +0.9 ps; X4,
# repaired to 5 ps: +5.0 against -3.4 ps on the slices' out_data paths).
begin_incremental_route
set hold_before [corner_slack fast min]
set hold_cells [get_lib_cells -quiet HB*xp67_ASAP7_75t_$primary_tag]
if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 12] -max_buffer_percent 1
if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
}

# The buffers take names of their own, which sign-off's frozen check
# lists as exceptions.
set hold_buffers {}
foreach inst [[block] getInsts] {
    if {![dict exists $::route_before [$inst getName]]} {
        $inst rename eco_hold_[llength $hold_buffers]
        lappend hold_buffers [$inst getName]
    }
}

# ----------------------------------------------------------------------
# Legalisation of the hold buffers
# ----------------------------------------------------------------------
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getName] in $hold_buffers || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lappend locked $inst
}
legalize_around $locked

# The new nets have no parasitics yet, the others keep their extracted
# ones.
puts $report [format "%-34s %14s" "Item" "Value"]
puts $report [format "%-34s %14d" "Spares swapped to SLVT" [llength $to_slvt]]
puts $report [format "%-34s %14.1f" "WNS hold before buffers, fast (ps)" $hold_before]
puts $report [format "%-34s %14d" "Hold buffers added" [llength $hold_buffers]]
write_figures $report
flush $report

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------
set changes [instance_changes]
set rerouted [unroute_touched_nets $changes]
global_route -end_incremental -congestion_report_file $out/reports/congestion_vt.rpt

set markers 0
set held_clocks {}
set keepouts {}
set route_start [clock seconds]
set drc_file $out/reports/eco_vt_route_drc.rpt
# The clock nets are held, with keep-outs, as in sfe_top.tcl.
set held_nets [clock_nets_to_hold [env_or ECO_CLOCK_HOLD east]]
if {$rerouted > 0} {
    set ::env(ROUTE_THREADS) [env_or ECO_ROUTE_THREADS 8]
    if {[llength $held_nets] > 0} {
        set keepouts [clock_keepouts $held_nets [env_or ECO_CLOCK_KEEPOUT 2]]
        set held_clocks [hold_clock_nets $held_nets]
    }
    set markers [route_touched_nets $drc_file]
    remove_keepouts $keepouts
    release_clock_nets $held_clocks
}
set route_seconds [expr {[clock seconds] - $route_start}]
set antenna_count [check_antennas -report_file $out/reports/eco_vt_antennas.txt]
restore_fill

puts $report ""
puts $report [format "%-34s %14d" "Cells moved by legalisation" [llength [dict get $changes moved]]]
puts $report [format "%-34s %14d" "Clock nets held" [llength $held_clocks]]
puts $report [format "%-34s %14d" "Keep-outs beside clock wires" [llength $keepouts]]
puts $report [format "%-34s %14d" "Nets routed again" $rerouted]
puts $report [format "%-34s %14d" "Router markers" $markers]
puts $report [format "%-34s %14s" "Antenna violations" $antenna_count]
puts $report [format "%-34s %14d" "Detailed route (s)" $route_seconds]
puts $report [format "%-34s %14d" "Stage (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
puts $report "SLVT: [join $to_slvt {, }]"
puts $report "Hold buffers: [join $hold_buffers {, }]"
close $report

if {$markers > 0} {
    write_db $out/6_vt_markers.odb
    error "sfe_top_vt.tcl: $markers router markers, see $drc_file"
}
write_db $out/6_vt.odb
