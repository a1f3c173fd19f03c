# ======================================================================
# clock_hold.tcl  Clock wiring held fixed through a reroute
# ======================================================================

# The detailed router rips up and reroutes any regular net in its
# windows, the clock tree's too, and neither wire type FIXED nor
# dont_touch stops it. A special net is never routed and its special
# wires are fixed shapes to the router, so each clock net is made
# special for the route, with a copy of its wiring as special wires.
# Its own wiring is left as it stands, and the copy is removed after.

set eco_dir [file dirname [file normalize [info script]]]

# Routing of the clock nets as path, point, via and rect events, by net
# name. The patches (RECT) of a wire cannot be read from Tcl, so the
# events come from a DEF of the block.
proc clock_wire_events {nets} {
    file mkdir $::out/eco
    set def_file $::out/eco/held_clocks.def
    set names_file $::out/eco/held_clocks.txt
    write_def $def_file
    set names [open $names_file w]
    foreach net $nets {
        puts $names [$net getName]
    }
    close $names
    set python [env_or PYTHON_EXE python3]
    set text [exec $python $::eco_dir/def_wires.py $def_file $names_file]
    set found [dict create]
    foreach line [split $text "\n"] {
        if {[lindex $line 0] eq "net"} {
            set name [lindex $line 1]
            dict set found $name {}
        } elseif {[llength $line] > 0} {
            dict lappend found $name $line
        }
    }
    return $found
}

# Segments {layer x0 y0 x1 y1}, patches {layer x0 y0 x1 y1} and vias
# {via via x y} of one net's events
proc wire_shapes {events} {
    set tech [ord::get_db_tech]
    set shapes {}
    set layer ""
    set width 0
    set last ""
    foreach event $events {
        switch [lindex $event 0] {
            path {
                set layer [$tech findLayer [lindex $event 1]]
                set width [$layer getWidth]
                set last ""
            }
            point {
                lassign $event - x y ext
                if {$ext eq "-"} {
                    set ext [expr {$width / 2}]
                }
                set point [list $x $y $ext]
                if {$last ne ""} {
                    lappend shapes [segment_box $layer $width $last $point]
                }
                set last $point
            }
            virtual {
                lassign $event - x y
                set last [list $x $y [expr {$width / 2}]]
            }
            via {
                set name [lindex $event 1]
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    set via [[block] findVia $name]
                }
                if {$via eq "NULL" || $last eq ""} {
                    error "clock_hold.tcl: via $name cannot be placed"
                }
                lassign $last x y
                lappend shapes [list via $via $x $y]
                if {[$via getBottomLayer] eq $layer} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
            }
            rect {
                lassign $event - dx0 dy0 dx1 dy1
                lassign $last x y
                lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    return $shapes
}

proc segment_box {layer width from to} {
    lassign $from x0 y0 ext0
    lassign $to x1 y1 ext1
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $ext1 $x0 $ext0] x0 ext0 x1 ext1
        }
        return [list $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] \
            [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
    }
    if {$y0 > $y1} {
        lassign [list $y1 $ext1 $y0 $ext0] y0 ext0 y1 ext1
    }
    return [list $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] \
        [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
}

proc clock_nets {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock nets whose cells all stand east of the partitions, in the
# channel that the moved error bus runs through: the trunks, taps,
# leaves and delay buffers of both clocks there.
proc east_channel_nets {nets} {
    set east ""
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set edge [[$inst getBBox] xMax]
            if {$east eq "" || $edge > $east} {
                set east $edge
            }
        }
    }
    set found {}
    foreach net $nets {
        set iterms [$net getITerms]
        set inside [expr {[llength $iterms] > 0}]
        foreach iterm $iterms {
            if {[[[$iterm getInst] getBBox] xMin] < $east} {
                set inside 0
                break
            }
        }
        if {$inside} {
            lappend found $net
        }
    }
    return $found
}

# Clock nets held through an ECO route, by ECO_CLOCK_HOLD
proc clock_nets_to_hold {setting} {
    switch -- $setting {
        0 {
            return {}
        }
        1 - all {
            return [clock_nets]
        }
        east {
            return [east_channel_nets [clock_nets]]
        }
        default {
            error "clock_hold.tcl: ECO_CLOCK_HOLD must be 0, 1, all or east, not '$setting'"
        }
    }
}

# The router reads the guides of every net and stops on those of a
# special net (DRT-0218). It crashed writing pin access back to the
# database (dbITerm::setAccessPoint) while the held nets kept their
# cell pins, and it dropped the wires of special nets when it wrote its
# routing back. So each held net gives up its guides, its cell pins and
# its wire, detached whole, for the route, and gets all three back on
# release. A port stays on its net: the router crashed reading a port
# without one. Returns what
# release_clock_nets needs.
proc hold_clock_nets {nets} {
    set held {}
    set events [clock_wire_events $nets]
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set iterms [$net getITerms]
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set inst_held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $inst_held
        }
        $net clearGuides
        $net setSpecial
        set wire [$net getWire]
        lappend held [list $net $guides $iterms $net_held $wire]
        if {$wire eq "NULL"} {
            continue
        }
        $wire detach
        if {![dict exists $events [$net getName]]} {
            error "clock_hold.tcl: no routing of [$net getName] in the DEF"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes [dict get $events [$net getName]]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire {*}$shape NONE
            }
        }
    }
    return $held
}

proc release_clock_nets {held} {
    foreach item $held {
        lassign $item net guides iterms net_held wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "clock_hold.tcl: the router wired the held net [$net getName]"
        }
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        # A pin joins the head of its net's list, so the pins go back
        # last first and the net lists them as before.
        foreach iterm [lreverse $iterms] {
            set inst [$iterm getInst]
            set inst_held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $inst_held
        }
        $net setDoNotTouch $net_held
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $term
        }
    }
}

# ----------------------------------------------------------------------
# Keep-outs beside the clock wires
# ----------------------------------------------------------------------
# A rerouted signal may take the track next to a clock wire. In X7s the
# moved error bus ran beside the east trunk of clk on M5 for up to 47 um
# (err_sign_42_south_3_net, 4 fF on clk_trunk_es_r3_net), and the east
# registers' clock came up to 11.7 ps later at SS than in the base. So
# for the route, the free tracks beside every run of 2 um or more of the
# given nets on M4 to M7 are blocked, ECO_CLOCK_KEEPOUT tracks on each
# side (2), and the blockages are removed again before the database is
# written. The nets must be held as well: in X8 the router moved 234 of
# 1,071 clock nets that lay beside keep-outs and were not held.
proc clock_keepouts {nets tracks} {
    if {[[block] getDefUnits] != [[ord::get_db_tech] getDbUnitsPerMicron]} {
        error "clock_hold.tcl: the DEF's units differ from the database's"
    }
    file mkdir $::out/eco
    set def_file $::out/eco/keepout.def
    set settings_file $::out/eco/keepout.txt
    write_def $def_file
    set tech [ord::get_db_tech]
    set settings [open $settings_file w]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 4
            || [$layer getRoutingLevel] > 7} {
            continue
        }
        puts $settings "layer [$layer getName] [$layer getDirection] [$layer getPitch]\
            [$layer getWidth] [$layer getSpacing]"
    }
    puts $settings "tracks $tracks"
    puts $settings "shortest [expr {2 * [$tech getDbUnitsPerMicron]}]"
    foreach net $nets {
        puts $settings "clock [$net getName]"
    }
    foreach net [clock_nets] {
        if {$net ni $nets} {
            puts $settings "avoid [$net getName]"
        }
    }
    close $settings

    set python [env_or PYTHON_EXE python3]
    set text [exec $python $::eco_dir/clock_keepout.py $def_file $settings_file]
    set keepouts {}
    foreach line [split $text "\n"] {
        if {[llength $line] == 0} {
            continue
        }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {[llength $line] != 5 || $layer eq "NULL"} {
            error "clock_hold.tcl: unparsed keep-out '$line'"
        }
        lappend keepouts [odb::dbObstruction_create [block] $layer $x0 $y0 $x1 $y1]
    }
    puts "clock_hold: [llength $keepouts] keep-outs beside the clock wires"
    return $keepouts
}

proc remove_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
