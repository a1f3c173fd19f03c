# ======================================================================
# floorplan_sfe_top.tcl  Top strip, partition column and channel regions
# ======================================================================

# The partitions stand in one column, north to south: slice 0, slice 1,
# update engine, slice 2, slice 3. Slices 2 and 3 are mirrored (MX) so
# that every slice's link edge faces the update engine. The update
# engine is as wide as a slice, so the west and east channels keep one
# width along the whole column. The strip size follows from the
# partitions' outlines and the channels below.
set west_channel   10.0
set east_channel   10.0
set column_channel 8.64

# Each partition's origin is a multiple of these pitches from the die's,
# the least common multiples of the site width (0.054) and the M3 and M5
# pitches (0.036, 0.048) across, and of the row height (0.27) and the M4
# and M6 pitches (0.048, 0.064) along the strip. The partition's own
# tracks then lie on the top's. Its pins are 24 nm wide, and off the
# top's tracks the router found no access point for some (DRT-0073).
set partition_pitch_x 0.432
set partition_pitch_y 8.64

# A mirrored partition's tracks along the strip are reflected. M4's
# tracks (12 nm into a 48 nm pitch) then need the origin 24 nm off a
# multiple of the pitch, which an origin 1.08 um (four rows) below a
# multiple of 8.64 um gives. M6's (16 nm into 64 nm) cannot be met as
# well, so the partitions keep their side pins on M4 (pins.tcl).
set mirror_offset_y 1.08

proc partition_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "floorplan_sfe_top.tcl: no abstract of $name"
    }
    return $master
}

set slice_width   [um [[partition_master sfe_slice] getWidth]]
set slice_height  [um [[partition_master sfe_slice] getHeight]]
set update_width  [um [[partition_master sfe_update] getWidth]]
set update_height [um [[partition_master sfe_update] getHeight]]

set column_width [expr {max($slice_width, $update_width)}]
set strip_width  [expr {$west_channel + $column_width + $east_channel}]
set strip_length [expr {4 * $slice_height + $update_height + 6 * $column_channel}]

proc floorplan_core {} {
    global core_margin strip_width strip_length site_width row_height
    set width  [snap_down [expr {$strip_width - 2 * $core_margin}] $site_width]
    set height [snap_down [expr {$strip_length - 2 * $core_margin}] $row_height]
    return [list $core_margin $core_margin \
        [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
}

proc floorplan_die {core_box} {
    return [die_around $core_box]
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
proc instances_of {master_name} {
    set result {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend result $inst
        }
    }
    return [lsort -command compare_instance_number $result]
}

proc compare_instance_number {a b} {
    regexp {(\d+)\D*$} [$a getName] -> ia
    regexp {(\d+)\D*$} [$b getName] -> ib
    return [expr {$ia - $ib}]
}

proc snap_to_core {value pitch origin} {
    return [expr {$origin + [snap_down [expr {$value - $origin}] $pitch]}]
}

proc place_level_macros {} {
    global slice_insts update_inst west_channel column_width column_channel
    global site_width row_height

    set slice_insts [instances_of sfe_slice]
    set update_list [instances_of sfe_update]
    if {[llength $slice_insts] != 4 || [llength $update_list] != 1} {
        error "floorplan_sfe_top.tcl: expected 4 slices and 1 update engine"
    }
    set update_inst [lindex $update_list 0]

    set core [[block] getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set die [[block] getDieArea]
    set north [um [$die yMax]]

    set column [list \
        [lindex $slice_insts 0] R0 [lindex $slice_insts 1] R0 $update_inst R0 \
        [lindex $slice_insts 2] MX [lindex $slice_insts 3] MX]
    set top $north
    foreach {inst orient} $column {
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        set x [expr {$west_channel + ($column_width - $width) / 2}]
        set y [expr {$top - $column_channel - $height}]
        set offset [expr {$orient eq "MX" ? $::mirror_offset_y : 0.0}]
        set x [snap_down $x $::partition_pitch_x]
        set y [expr {[snap_down [expr {$y + $offset}] $::partition_pitch_y] - $offset}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set top $y
    }
}

# ----------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------
# Port registers and the error-sign stages are placed on legal sites in
# the channels here and held fixed through global placement, which
# handles regions poorly in this release (GPL-0304). place.tcl frees
# them again ahead of repair and detailed placement.
proc build_row_map {} {
    global row_map row_used
    array unset row_map
    array unset row_used
    foreach row [[block] getRows] {
        lappend row_map([[$row getBBox] yMin]) $row
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend row_used([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

# First free site span of the given width in one row segment, at or
# after x, or an empty string.
proc free_site {row x width limit} {
    global row_used
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set y    [$box yMin]
    set x [expr {max($x, [$box xMin])}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    set used {}
    if {[info exists row_used($y)]} {
        set used [lsort -integer -index 0 $row_used($y)]
    }
    foreach span $used {
        lassign $span u0 u1
        if {$x + $width <= $u0} {
            break
        }
        if {$u1 > $x} {
            set x [expr {[$box xMin] + (($u1 - [$box xMin] + $site - 1) / $site) * $site}]
        }
    }
    if {$x + $width > min($limit, [$box xMax])} {
        return ""
    }
    return $x
}

proc hold_in_box {insts box {targets {}}} {
    global row_map row_used
    if {[llength $insts] == 0} {
        error "floorplan_sfe_top.tcl: no instances for the box $box"
    }
    lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
    set rows {}
    foreach y [lsort -integer [array names row_map]] {
        if {$y >= $y0 && $y < $y1} {
            lappend rows $y
        }
    }
    set count [llength $insts]
    set index 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {[llength $targets] > 0} {
            set target [to_dbu [lindex $targets $index]]
        } else {
            set target [expr {round($y0 + ($index + 0.5) * ($y1 - $y0) / $count)}]
        }
        set order [lsort -command [list compare_distance $target] $rows]
        set placed 0
        foreach y $order {
            foreach row $row_map($y) {
                set x [free_site $row $x0 $width $x1]
                if {$x ne ""} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend row_used($y) [list $x [expr {$x + $width}]]
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "floorplan_sfe_top.tcl: no room for [$inst getName] in $box"
        }
        incr index
    }
    return $count
}

proc compare_distance {target a b} {
    return [expr {abs($a - $target) - abs($b - $target)}]
}

proc pin_targets {insts} {
    set targets {}
    foreach inst $insts {
        lappend targets [dict get $::port_target $inst]
    }
    return $targets
}

proc flops_named {pattern} {
    set result {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend result $inst
        }
    }
    return $result
}

# The flop that a port feeds directly, or the one that drives it
# through at most one buffer or inverter.
proc port_flop {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                        return [$driver getInst]
                    }
                }
            }
        }
    }
    return ""
}

proc port_flops {bus width slice} {
    set result {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {![regexp "^$bus\\\[(\\d+)\\\]\$" $name -> index]} {
            continue
        }
        if {$index / $width != $slice} {
            continue
        }
        set flop [port_flop $bterm]
        if {$flop ne ""} {
            set pin [lindex [$bterm getBPins] 0]
            set box [$pin getBBox]
            dict set ::port_target $flop [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend result $flop
        }
    }
    return $result
}

# Spare buffers of one room, three BUFx4f to one BUFx8, with their
# inputs on a tie cell of their own. None may be removed or resized.
set spares_per_room 64

proc spare_cells {room} {
    set db [ord::get_db]
    set tie [odb::dbInst_create [block] [$db findMaster $::tie_lo_cell] spare_tie_$room]
    set tie_net [odb::dbNet_create [block] spare_tie_${room}_net]
    [$tie findITerm $::tie_lo_port] connect $tie_net
    set cells [list $tie]
    for {set i 0} {$i < $::spares_per_room} {incr i} {
        set cell [expr {$i % 4 == 3 ? "BUFx8" : "BUFx4f"}]
        set master [$db findMaster ${cell}_ASAP7_75t_$::primary_tag]
        if {$master eq "NULL"} {
            error "floorplan_sfe_top.tcl: no master $cell"
        }
        set inst [odb::dbInst_create [block] $master spare_buf_${room}_$i]
        [$inst findITerm A] connect $tie_net
        lappend cells $inst
    }
    connect_supplies $cells
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    return $cells
}

# global_connect passes over cells that may not be touched, so their
# supply pins are joined here.
proc connect_supplies {cells} {
    foreach {net_name type} {VDD POWER VSS GROUND} {
        set net [[block] findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $net_name]
            $net setSpecial
            $net setSigType $type
        }
        foreach inst $cells {
            [$inst findITerm $net_name] connect $net
        }
    }
}

# The top's own chains run the length of the strip from their scan_in on
# the south edge, so their scan_out pins move to the north edge, where
# the chains end. A chain ending 700 um from its pin would put that wire
# on the functional path from its last register.
proc move_top_scan_outs {} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        set partition 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set partition 1
            }
        }
        if {!$partition} {
            lappend names [list $bit [$bterm getName]]
        }
    }
    if {[llength $names] == 0} {
        error "floorplan_sfe_top.tcl: no scan_out of the top's own chains"
    }
    set names [lmap item [lsort -integer -index 0 $names] {lindex $item 1}]
    set width [edge_length north]
    spread_pins north $names 2.0 [expr {$width - 2.0}]
    return $names
}

# ----------------------------------------------------------------------
# Error bus repeaters
# ----------------------------------------------------------------------
# The error bus runs about 360 um from its north pins to the centre
# stage beside the update engine. Left to repair, it got three buffers
# and its routed wires came out 440 ps slower than their estimate, 134
# ps short of the 489 ps that the port budget leaves. Each bit gets a
# first repeater where its wire turns into the east channel, then
# repeaters at most repeater_step apart down the channel to the centre
# stage. They are held like the port registers through global
# placement and may not be removed: the timing repair after the tree
# took out two thirds of them when it was free to.
# A BUFx4f stage 60 um apart took 46 ps at SS in LVT, and SLVT stages
# go further for less delay over the run. At 90 um the last stage, from
# the last repeater to a centre register below the channel's end, ran
# 97 um with 122 ps of slew and missed by 3.9 ps (err_sign[23], run T2);
# at 80 um each bit gets one repeater more and stages of about 72 um.
# The repeaters are not open to the threshold ECO, so they are drawn in
# SLVT here.
set repeater_step 80.0
set repeater_cell BUFx4f_ASAP7_75t_SL

proc plant_error_repeaters {channel_x0 channel_x1 corner_y end_y} {
    global repeater_step repeater_cell
    set master [[ord::get_db] findMaster $repeater_cell]
    if {$master eq "NULL"} {
        error "floorplan_sfe_top.tcl: no master $repeater_cell"
    }
    set corner_insts {}
    set channel_insts {}
    set channel_targets {}
    foreach bterm [concat [bus err_valid] [bus err_sign]] {
        set port [[block] findBTerm $bterm]
        set net [$port getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            error "floorplan_sfe_top.tcl: $bterm has no load"
        }
        set count [expr {int(ceil(($corner_y - $end_y) / $repeater_step)) - 1}]
        foreach iterm $loads {
            $iterm disconnect
        }
        set bit [string map {[ _ ] ""} $bterm]
        for {set i 0} {$i <= $count} {incr i} {
            set inst [odb::dbInst_create [block] $master ${bit}_rep_$i]
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create [block] ${bit}_rep_${i}_net]
            [$inst findITerm Y] connect $net
            if {$i == 0} {
                lappend corner_insts $inst
            } else {
                lappend channel_insts $inst
                lappend channel_targets [expr {$corner_y - $i * ($corner_y - $end_y) / ($count + 1)}]
            }
        }
        foreach iterm $loads {
            $iterm connect $net
        }
    }
    connect_supplies [concat $corner_insts $channel_insts]
    foreach inst [concat $corner_insts $channel_insts] {
        $inst setDoNotTouch 1
    }
    set core [[block] getCoreArea]
    hold_in_box $corner_insts [list $channel_x0 [expr {$corner_y - 4.0}] $channel_x1 [um [$core yMax]]]
    hold_in_box $channel_insts [list $channel_x0 $end_y $channel_x1 $corner_y] $channel_targets
    return [expr {[llength $corner_insts] + [llength $channel_insts]}]
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------
# Synthesis gives the top one tie cell of each value. Its net reached
# the reset synchronizers at both clocks and more, and had 1.0 ns of slew
# after routing. Each constant pin gets a tie cell of its own here,
# which global placement then puts beside it. Scan inputs are tied only
# until the chains are stitched in placement, and keep the shared cell.
proc split_tie_nets {} {
    set split 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni [list $::tie_hi_cell $::tie_lo_cell] || [$inst isDoNotTouch]} {
            continue
        }
        set port [expr {[$master getName] eq $::tie_hi_cell ? $::tie_hi_port : $::tie_lo_port}]
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        set scan_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] isSequential]} {
                incr scan_loads
                continue
            }
            lappend loads $iterm
        }
        if {$scan_loads == 0} {
            set loads [lrange $loads 1 end]
        }
        foreach iterm $loads {
            set name [$inst getName]_split_$split
            set tie [odb::dbInst_create [block] $master $name]
            set tie_net [odb::dbNet_create [block] ${name}_net]
            [$tie findITerm $port] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            incr split
        }
    }
    return $split
}

proc place_level_channels {} {
    global slice_insts update_inst macro_halo reserved_south
    set moved [move_top_scan_outs]
    set ::port_target [dict create]
    set core [[block] getCoreArea]
    set west [um [$core xMin]]
    set east [um [$core xMax]]

    set ties [split_tie_nets]
    set report [open $::out/reports/channels.txt w]
    puts $report "Scan outputs of the top's own chains on the north edge: $moved"
    puts $report "Tie cells added so that each constant pin has its own: $ties"
    puts $report [format "%-24s %8s %10s %10s %10s %10s" Group Cells x0 y0 x1 y1]
    build_row_map

    foreach inst $slice_insts slice {0 1 2 3} {
        set box [$inst getBBox]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        set slice_west [expr {[um [$box xMin]] - $macro_halo}]
        set slice_east [expr {[um [$box xMax]] + $macro_halo}]
        set half_east [expr {($slice_east + $east) / 2}]

        # input port registers in the rows of their pins, west channel
        set inputs [port_flops in_data 128 $slice]
        set west_box [list $west $y0 $slice_west $y1]
        set count [hold_in_box $inputs $west_box [pin_targets $inputs]]
        puts $report [format "%-24s %8d %10.2f %10.2f %10.2f %10.2f" input_ports_$slice $count {*}$west_box]

        # output port registers at the east edge, error stage beside the slice
        set outputs [port_flops out_data 160 $slice]
        set out_box [list $half_east $y0 $east $y1]
        set count [hold_in_box $outputs $out_box [pin_targets $outputs]]
        puts $report [format "%-24s %8d %10.2f %10.2f %10.2f %10.2f" output_ports_$slice $count {*}$out_box]

        set errors [flops_named "err_slice_q${slice}_*"]
        set error_box [list $slice_east $y0 $half_east $y1]
        set count [hold_in_box $errors $error_box]
        puts $report [format "%-24s %8d %10.2f %10.2f %10.2f %10.2f" error_slice_$slice $count {*}$error_box]
    }

    # error-sign centre stage beside the update engine, east channel
    set box [$update_inst getBBox]
    set centre [flops_named "err_center_*"]
    set centre_box [list [expr {[um [$box xMax]] + $macro_halo}] [um [$box yMin]] $east [um [$box yMax]]]
    set count [hold_in_box $centre $centre_box]
    puts $report [format "%-24s %8d %10.2f %10.2f %10.2f %10.2f" error_centre $count {*}$centre_box]

    set channel_x0 [expr {[um [[[lindex $slice_insts 0] getBBox] xMax]] + $macro_halo}]
    set corner_y [um [[[lindex $slice_insts 0] getBBox] yMax]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set count [plant_error_repeaters $channel_x0 $east $corner_y $centre_y]
    puts $report [format "%-24s %8d %10.2f %10s %10.2f %10s" error_repeaters $count $channel_x0 "" $east ""]

    # Spare buffers of later revisions need room in the south half of
    # the east channel. Soft blockages keep placement out of it where
    # the channel crosses the gaps south of the update engine and of
    # slices 2 and 3, and still let later buffering use it. Each room
    # holds its spares, inputs tied low, so that a revision can connect
    # them in metal.
    set spare_x0 [expr {[um [[[lindex $slice_insts 3] getBBox] xMax]] + $macro_halo}]
    set gaps [list \
        [[lindex $slice_insts 2] getBBox] [$update_inst getBBox] \
        [[lindex $slice_insts 3] getBBox] [[lindex $slice_insts 2] getBBox] \
        "" [[lindex $slice_insts 3] getBBox]]
    set room 0
    foreach {below above} $gaps {
        set y0 [expr {$below eq "" ? [um [$core yMin]] : [um [$below yMax]] + $macro_halo}]
        set y1 [expr {[um [$above yMin]] - $macro_halo}]
        if {$y1 <= $y0} {
            error "floorplan_sfe_top.tcl: no gap for spare room below [um [$above yMin]]"
        }
        set spare_box [list $spare_x0 $y0 $east $y1]
        create_blockage -region $spare_box -soft
        set count [hold_in_box [spare_cells $room] $spare_box]
        puts $report [format "%-24s %8d %10.2f %10.2f %10.2f %10.2f" spare_room_$room $count {*}$spare_box]
        incr room
    }

    lassign $reserved_south start end
    set slots [expr {int(($end - $start) / 0.192)}]
    puts $report ""
    puts $report [format "South edge free from %.2f to %.2f um, %d slots of 0.192 um" $start $end $slots]
    if {$slots < 65} {
        error "floorplan_sfe_top.tcl: only $slots free pin slots on the south edge"
    }
    close $report
}
