# ======================================================================
# pins.tcl  Pin order and edge assignment of every level
# ======================================================================

# M4 serves the west and east edges, M5 the north and south edges. Pins
# land on the layer's tracks, and each pin is drawn at the layer's
# minimum width and long enough for its minimum area. A partition keeps
# its side pins on M4 alone: mirrored about the x axis at the top, its M4
# tracks stay on the top's, while its M6 tracks fall half a pitch off
# them (291 router shorts at the mirrored slices' M6 pins). The top's
# own side ports use M4 and M6 in turn.
set pin_shape {
    M4 {0.024 0.100}
    M5 {0.024 0.100}
    M6 {0.032 0.100}
}
set edge_layers {
    west  {M4}
    east  {M4}
    north {M5}
    south {M5}
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
proc port_bits {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Bits of a bus, lowest index first.
proc bus {name {lo ""} {hi ""}} {
    set bits [port_bits "$name\\\[*\\\]"]
    if {[llength $bits] == 0} {
        set bits [port_bits $name]
    }
    if {[llength $bits] == 0} {
        error "pins.tcl: no port matches $name"
    }
    set sorted [lsort -command compare_bits $bits]
    if {$lo eq ""} {
        return $sorted
    }
    set result {}
    foreach bit $sorted {
        regexp {\[(\d+)\]$} $bit -> index
        if {$index >= $lo && $index <= $hi} {
            lappend result $bit
        }
    }
    return $result
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

proc compare_bits {a b} {
    return [expr {[bit_index $a] - [bit_index $b]}]
}

proc track_positions {layer_name side} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[block] findTrackGrid $layer]
    if {$side in {west east}} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Spreads pins evenly between lo and hi (um along the edge, from the
# south or west end), alternating over the edge's layers. Each pin takes
# the free track nearest its share of the span.
proc spread_pins {side names lo hi {layers ""}} {
    global pin_shape edge_layers used_tracks
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$layers eq ""} {
        set layers [dict get $edge_layers $side]
    }
    set die [[block] getDieArea]
    set step [expr {($hi - $lo) / double($count)}]

    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set target [to_dbu [expr {$lo + ($index + 0.5) * $step}]]
        set tracks [track_positions $layer $side]
        set best ""
        foreach track $tracks {
            if {[info exists used_tracks($layer,$side,$track)]} {
                continue
            }
            if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        if {$best eq ""} {
            error "pins.tcl: no free $layer track for $name on the $side edge"
        }
        set used_tracks($layer,$side,$best) $name

        lassign [dict get $pin_shape $layer] width length
        set position [um $best]
        switch $side {
            west  { set location [list [expr {[um [$die xMin]] + $length / 2}] $position]
                    set size [list $length $width] }
            east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $position]
                    set size [list $length $width] }
            south { set location [list $position [expr {[um [$die yMin]] + $length / 2}]]
                    set size [list $width $length] }
            north { set location [list $position [expr {[um [$die yMax]] - $length / 2}]]
                    set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Pins in a list of groups, each group given a share of the span in
# proportion to its pin count.
proc spread_groups {side groups lo hi} {
    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set start $lo
    foreach group $groups {
        set span [expr {($hi - $lo) * [llength $group] / double($total)}]
        spread_pins $side $group $start [expr {$start + $span}]
        set start [expr {$start + $span}]
    }
}

proc edge_length {side} {
    set die [[block] getDieArea]
    if {$side in {west east}} {
        return [um [$die dy]]
    }
    return [um [$die dx]]
}

proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[block] getBTerms] {
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]] > 0} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "pins.tcl: [llength $missing] pins have no place, first [lindex $missing 0]"
    }
}

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
# Drawn in R0, where the south edge faces the update engine. Subband 0
# is at the north end of both sample edges, in_valid at the south end.
proc place_pins_sfe_slice {} {
    set height [edge_length west]
    set width  [edge_length south]
    set margin 2.0

    set inputs [concat [bus in_valid] [lreverse [bus in_data]]]
    spread_pins west $inputs $margin [expr {$height - $margin}]
    spread_pins east [lreverse [bus out_data]] $margin [expr {$height - $margin}]

    set link [concat [bus idle_req] [bus idle_ack] \
        [bus coef_valid] [bus coef_addr] [bus coef_data] \
        [bus corr_req_valid] [bus corr_req_tap] \
        [bus corr_rsp_valid] [bus corr_rsp_data]]
    set control [concat [bus clk] [bus rst_n] [bus strap_edge_hi] [bus node_id] \
        [bus ring_clk] [bus ring_rst_n]]
    set ring  [concat [bus ring_in_valid] [bus ring_in_data] \
        [bus ring_out_valid] [bus ring_out_data]]
    set error [concat [bus err_valid] [bus err_sign]]
    spread_groups south [list $link $control $ring $error] $margin [expr {$width - $margin}]

    set scan [concat [bus scan_en] [bus test_mode] [bus scan_in] [bus scan_out]]
    spread_pins north $scan [expr {$width / 4}] [expr {3 * $width / 4}]
}

# ----------------------------------------------------------------------
# Update engine
# ----------------------------------------------------------------------
# Lanes 0 and 1 face the slices to the north, lanes 2 and 3 those to
# the south, each on its own half of the edge.
proc lane_pins {lane} {
    return [concat \
        [bus corr_req_valid $lane $lane] \
        [bus corr_req_tap [expr {5 * $lane}] [expr {5 * $lane + 4}]] \
        [bus corr_rsp_valid $lane $lane] \
        [bus corr_rsp_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
        [bus coef_valid $lane $lane] \
        [bus coef_addr [expr {5 * $lane}] [expr {5 * $lane + 4}]] \
        [bus coef_data [expr {14 * $lane}] [expr {14 * $lane + 13}]] \
        [bus park_req $lane $lane] [bus parked $lane $lane] \
        [bus restart_pending $lane $lane] \
        [bus strap_edge_hi $lane $lane]]
}

proc place_pins_sfe_update {} {
    set width  [edge_length north]
    set height [edge_length west]
    set margin 2.0

    set control [concat [bus clk] [bus rst_n] [bus ring_clk] [bus ring_rst_n] \
        [bus idle_req] [bus idle_ack] [bus ring_in_valid] [bus ring_in_data]]
    spread_groups north [list [lane_pins 0] $control [lane_pins 1]] \
        $margin [expr {$width - $margin}]

    set ring [concat [bus ring_out_valid] [bus ring_out_data]]
    spread_groups south [list [lane_pins 2] $ring [lane_pins 3]] \
        $margin [expr {$width - $margin}]

    set scan [concat [bus scan_en] [bus test_mode] [bus scan_in] [bus scan_out]]
    spread_pins west $scan [expr {$height / 4}] [expr {3 * $height / 4}]
}

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
# Sample pins take the track nearest the partition pin that they feed
# or read, so each slice's subbands sit in its own rows whatever its
# orientation.
proc partition_pin_y {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "pins.tcl: [$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slice_of_bit {width name} {
    return [lindex $::slice_insts [expr {[bit_index $name] / $width}]]
}

proc slice_pin {bus width name} {
    return "$bus\[[expr {[bit_index $name] % $width}]\]"
}

proc place_pins_sfe_top {} {
    global slice_insts update_inst reserved_south
    set width  [edge_length north]
    set margin 2.0

    # sample ports in the rows of their slice
    set index 0
    foreach name [bus in_data] {
        set inst [slice_of_bit 128 $name]
        set y [partition_pin_y $inst [slice_pin in_data 128 $name]]
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        spread_pins west [list $name] [expr {$y - 0.01}] [expr {$y + 0.01}] $layer
        incr index
    }
    set index 0
    foreach name [bus out_data] {
        set inst [slice_of_bit 160 $name]
        set y [partition_pin_y $inst [slice_pin out_data 160 $name]]
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        spread_pins east [list $name] [expr {$y - 0.01}] [expr {$y + 0.01}] $layer
        incr index
    }

    # clocks, resets and valids beside the update engine
    set box [$update_inst getBBox]
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west_middle [concat [bus ring_clk] [bus ring_rst_n] [bus clk] [bus rst_n] [bus in_valid]]
    spread_pins west $west_middle [expr {$middle - 4.0}] [expr {$middle + 4.0}]
    spread_pins east [bus out_valid] [expr {$middle - 1.0}] [expr {$middle + 1.0}]

    # The scan ports of slices 0 and 1 (chains 0 to 15) leave by the north
    # edge and all others by the south edge, so that no chain runs the
    # length of the strip to its port.
    set north_scan [concat [bus scan_in 0 15] [bus scan_out 0 15]]
    set south_scan [concat [bus scan_in 16 41] [bus scan_out 16 41]]

    # north: scan and test west, ring in the middle, error bus east
    set scan_in [concat [bus scan_en] [bus test_mode] $north_scan]
    set error   [concat [bus err_valid] [bus err_sign]]
    spread_groups north [list $scan_in [concat [bus ring_in_valid] [bus ring_in_data]] $error] \
        $margin [expr {$width - $margin}]

    # south: scan and ring out west, error bus slots of a later revision east
    set south [concat $south_scan [bus ring_out_valid] [bus ring_out_data]]
    set reserved_start [expr {$width / 2}]
    spread_pins south $south $margin [expr {$reserved_start - $margin}]
    set reserved_south [list $reserved_start [expr {$width - $margin}]]
}

# ----------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------
proc place_level_pins {} {
    global used_tracks
    array unset used_tracks
    place_pins_$::level
    check_all_pins_placed
}
