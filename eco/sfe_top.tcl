# ======================================================================
# sfe_top.tcl  Error bus to the south edge, on the routed top
# ======================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl
source $flow_dir/pins.tcl
source $flow_dir/incremental_route.tcl
source [file dirname [file normalize [info script]]]/clock_hold.tcl

set in [require_file [env_or IN $build_dir/sfe_top/6_final.odb]]
set stage_start [clock seconds]

open_corner_checkpoint $in 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Error bus
# ----------------------------------------------------------------------
# Bits in pin order, west to east. err_valid passes a gate ahead of its
# centre register, 35 um north of the others, so it takes the slot
# nearest the east channel.
set bits [concat [bus err_sign] [bus err_valid]]

# The repeaters of one bit from its port to the centre stage, and the
# loads of the last one.
proc repeater_chain {bit} {
    set net [[[block] findBTerm $bit] getNet]
    set prefix [string map {[ _ ] ""} $bit]_rep_
    set chain {}
    while 1 {
        set next ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match $prefix* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    if {[llength $chain] == 0 || [llength $loads] == 0} {
        error "sfe_top.tcl: $bit has no repeater chain to the centre stage"
    }
    return [list $chain $loads]
}

proc spare_rooms {} {
    set rooms {}
    for {set room 0} {[[block] findInst spare_tie_$room] ne "NULL"} {incr room} {
        set cells {}
        for {set i 0} {[set inst [[block] findInst spare_buf_${room}_$i]] ne "NULL"} {incr i} {
            lappend cells $inst
        }
        lappend rooms $cells
    }
    return $rooms
}

# Moves one pin to a net, or off its net when none is given. The spares,
# the repeaters and the spare tie nets may not be touched, so that hold
# is lifted for the edit alone.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------
begin_incremental_route

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# Each bit runs from its south pin through a spare of room 2, two of its
# old repeaters, a spare of room 1 and its two other old repeaters, to
# the loads of its old last repeater. The spares stay where they stand,
# and the old repeaters, idle once the north pins are gone, move to the
# thirds of the spans between them and the loads. With the three rooms'
# spares alone, moved to thirds of the run, the routed bus missed by
# 92.8 ps at SS (err_sign[5]), and the base's chain of five repeaters
# 72 um apart misses the ECO budget by 2.1 ps (err_valid). Six stages of
# about 60 um, with the threshold swaps of sfe_top_vt.tcl, close it.
set rooms [spare_rooms]
if {[llength $rooms] != 3} {
    error "sfe_top.tcl: [llength $rooms] spare rooms, 3 expected"
}

if {[[block] findInst err_north_tie] ne "NULL"} {
    error "sfe_top.tcl: $in already holds the ECO revision"
}
set tie_master [[ord::get_db] findMaster $tie_lo_cell]
set north_tie [odb::dbInst_create [block] $tie_master err_north_tie]
set north_tie_net [odb::dbNet_create [block] err_north_tie_net]
[$north_tie findITerm $tie_lo_port] connect $north_tie_net

proc mean_y {iterms} {
    set sum 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# BUFx8 first, then BUFx4f
proc by_strength {cells} {
    set big {}
    set small {}
    foreach inst $cells {
        if {[string match BUFx8* [[$inst getMaster] getName]]} {
            lappend big $inst
        } else {
            lappend small $inst
        }
    }
    return [concat $big $small]
}

proc move_to {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::relocated $inst
}

# old chains and their loads
set old_chain [dict create]
set old_loads [dict create]
set first_buffers {}
set ranked {}
foreach bit $bits {
    lassign [repeater_chain $bit] chain loads
    if {[llength $chain] < 5} {
        error "sfe_top.tcl: $bit has [llength $chain] repeaters, 5 expected"
    }
    dict set old_chain $bit $chain
    dict set old_loads $bit $loads
    lappend first_buffers [lindex $chain 0]
    lappend ranked [list $bit [mean_y $loads]]
}
set ranked [lmap item [lsort -integer -decreasing -index 1 $ranked] {lindex $item 0}]

# The BUFx8 spares go to the bits whose loads lie farthest north. A room
# holds 64 spares for 65 bits, so the last bit takes two of room 0,
# moved beside rooms 2 and 1.
set spares_of [dict create]
foreach bit [lrange $ranked 0 end-1] room2 [by_strength [lindex $rooms 2]] \
        room1 [by_strength [lindex $rooms 1]] {
    if {$room2 eq "" || $room1 eq ""} {
        error "sfe_top.tcl: too few spares for [llength $ranked] bits"
    }
    dict set spares_of $bit [list $room2 $room1]
}
set relocated {}
set last_bit [lindex $ranked end]
set extra [by_strength [lindex $rooms 0]]
foreach inst [lrange $extra 0 1] room {2 1} {
    move_to $inst {*}[[lindex [lindex $rooms $room] end] getLocation]
}
dict set spares_of $last_bit [lrange $extra 0 1]

foreach bit $bits {
    set loads [dict get $old_loads $bit]
    set chain [dict get $old_chain $bit]
    lassign [dict get $spares_of $bit] first middle
    set stages [list $first {*}[lrange $chain 1 2] $middle {*}[lrange $chain 3 4]]

    # old chain tied off at its input buffer, which stays in place
    rewire [[lindex $chain 0] findITerm A] $north_tie_net
    foreach iterm $loads {
        rewire $iterm ""
    }
    foreach inst $stages {
        rewire [$inst findITerm A] ""
        rewire [$inst findITerm Y] ""
    }

    set name [string map {[ _ ] ""} $bit]
    set net [[[block] findBTerm $bit] getNet]
    set stage 0
    foreach inst $stages {
        rewire [$inst findITerm A] $net
        set net [odb::dbNet_create [block] ${name}_south_${stage}_net]
        rewire [$inst findITerm Y] $net
        incr stage
    }
    foreach iterm $loads {
        rewire $iterm $net
    }

    lassign [$first getLocation] x0 y0
    lassign [$middle getLocation] x1 y1
    set y2 [mean_y $loads]
    foreach inst [lrange $chain 1 2] step {1 2} {
        move_to $inst $x0 [expr {$y0 + $step * ($y1 - $y0) / 3}]
    }
    foreach inst [lrange $chain 3 4] step {1 2} {
        move_to $inst $x1 [expr {$y1 + $step * ($y2 - $y1) / 3}]
    }
}

# nets left without a pin
foreach net [signal_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# The bits take the easternmost slots of the reserved span, 0.192 um
# apart, on the M5 tracks and in the shape of the other south pins.
# Spread over the whole span, the west pins left the input driver up to
# 77 um of wire to the east channel; here it sees at most 13 um.
set slot_pitch 0.192
set die [[block] getDieArea]
set edge [um [$die dx]]
set reserved_start [expr {$edge / 2}]
set reserved_end [expr {$edge - 2.0}]
set tracks [track_positions M5 south]
lassign [dict get $pin_shape M5] pin_width pin_length
set layer [[ord::get_db_tech] findLayer M5]
set taken {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set index 0
foreach bit $bits {
    set target [to_dbu [expr {$reserved_end - ([llength $bits] - 1 - $index) * $slot_pitch}]]
    set best ""
    foreach track $tracks {
        if {$track < [to_dbu $reserved_start] || $track > [to_dbu $reserved_end]
            || $track in $taken} {
            continue
        }
        if {$best eq "" || abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    if {$best eq ""} {
        error "sfe_top.tcl: no free M5 track for $bit"
    }
    lappend taken $best
    set bterm [[block] findBTerm $bit]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {[to_dbu $pin_width] / 2}]
    odb::dbBox_create $bpin $layer [expr {$best - $half}] [$die yMin] \
        [expr {$best + $half}] [expr {[$die yMin] + [to_dbu $pin_length]}]
    $bpin setPlacementStatus FIRM
    incr index
}

# ----------------------------------------------------------------------
# Legalisation of the new tie and the moved repeaters
# ----------------------------------------------------------------------
# The tie goes to the middle of the north input buffers. Every other
# cell is locked, so only these move.
set xs {}
set ys {}
foreach inst $first_buffers {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
$north_tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
$north_tie setPlacementStatus PLACED

set free [dict create [$north_tie getName] 1]
foreach inst $relocated {
    dict set free [$inst getName] 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $free [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lappend locked $inst
}
set held {}
foreach inst $relocated {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
legalize_around $locked
foreach inst $held {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------
set changes [instance_changes]
set rerouted [unroute_touched_nets $changes]
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# ----------------------------------------------------------------------
# Error bus at global route
# ----------------------------------------------------------------------
set report [open $out/reports/eco_edits.txt w]
puts $report "Error bus moved to the south edge of $level, at global route"
puts $report ""
estimate_parasitics -global_routing
proc bus_slack {corner side ports} {
    set paths [find_timing_paths -from $ports -path_delay $side -corner $corner]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set err_ports [get_ports {err_valid err_sign[*]}]
puts $report [format "%-34s %14s" "Item" "Value"]
foreach corner $repair_corners {
    puts $report [format "%-34s %14s" "Error bus setup, $corner (ps)" [bus_slack $corner max $err_ports]]
    puts $report [format "%-34s %14s" "Error bus hold, $corner (ps)" [bus_slack $corner min $err_ports]]
}
puts $report [format "%-34s %14d" "Pins over slew limit, slow" [slew_violators slow]]
flush $report
report_checks -from $err_ports -path_delay max -corner slow -fields {slew cap fanout} \
    -digits 1 > $out/reports/eco_error_bus_global.txt

if {[env_or STOP_AFTER ""] eq "global"} {
    close $report
    exit
}

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
# The moved error bus runs up the east channel beside the trunks of
# both clocks. Routed freely, it took the M5 tracks next to the trunk of
# clk, and the east partitions' clock came up to 11.7 ps later at SS
# (X7s: 18 edge registers over 30 ps). So the clock nets of that channel
# are held through the route (ECO_CLOCK_HOLD east), with the tracks
# beside them blocked. Holding every clock net (all) kept the edge
# registers too, but the router does not judge corner spacing against
# held wires, and sign-off found four such faults at leaf clock pins on
# the west edge (X9g). Holding only the east trunks let the router move
# one short clock net between delay buffers (X11a).
set held_nets [clock_nets_to_hold [env_or ECO_CLOCK_HOLD east]]
set held_clocks {}
set keepouts {}
if {[llength $held_nets] > 0} {
    set keepouts [clock_keepouts $held_nets [env_or ECO_CLOCK_KEEPOUT 2]]
    set held_clocks [hold_clock_nets $held_nets]
}
set route_start [clock seconds]
set drc_file $out/reports/eco_route_drc.rpt
set markers [route_touched_nets $drc_file]
set route_seconds [expr {[clock seconds] - $route_start}]
remove_keepouts $keepouts
release_clock_nets $held_clocks

set antenna_count [check_antennas -report_file $out/reports/eco_antennas.txt]

restore_fill

puts $report ""
puts $report [format "%-34s %14s" "Edits" "Value"]
puts $report [format "%-34s %14d" "Pins moved to the south edge" [llength $bits]]
puts $report [format "%-34s %14d" "Cells added" [llength [dict get $changes added]]]
puts $report [format "%-34s %14d" "Cells moved by legalisation" [llength [dict get $changes moved]]]
puts $report [format "%-34s %14d" "Cells removed" [llength [dict get $changes removed]]]
puts $report [format "%-34s %14d" "Clock nets held" [llength $held_clocks]]
puts $report [format "%-34s %14d" "Keep-outs beside clock wires" [llength $keepouts]]
puts $report [format "%-34s %14d" "Nets routed again" $rerouted]
puts $report [format "%-34s %14d" "Router markers" $markers]
puts $report [format "%-34s %14s" "Antenna violations" $antenna_count]
puts $report [format "%-34s %14d" "Detailed route (s)" $route_seconds]
puts $report [format "%-34s %14d" "ECO stage (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
puts $report "Added: [join [dict get $changes added] {, }]"
puts $report "Moved: [join [dict get $changes moved] {, }]"
close $report

if {$markers > 0} {
    write_db $out/6_eco_markers.odb
    error "sfe_top.tcl: $markers router markers, see $drc_file"
}
write_db $out/6_eco.odb
