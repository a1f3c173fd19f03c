# ======================================================================
# power_sources.tcl  IR-drop feed points of the partitions and top
# ======================================================================

# Usage: openroad -exit -no_init scripts/power_sources.tcl

# ----------------------------------------------------------------------
# Bump plan
# ----------------------------------------------------------------------
# Bump centres in um from the die's south-west corner. The first net
# sits on the corner bump, and the nets alternate along rows and columns.
# The first column is centred on a VDD strap of M9 (18.88 um). A strap
# counts as a feed only where the pad covers its whole width, so that
# slivers under a pad's edge are not taken for feeds.
set bump_pitch    40.0
set bump_offset_x 18.88
set bump_offset_y 22.0
set bump_pad      16.0
set bump_nets     {VDD VSS}

# ----------------------------------------------------------------------
# Levels and layers
# ----------------------------------------------------------------------
set root        [file dirname [file dirname [file normalize [info script]]]]
set partitions  {sfe_slice sfe_update}
set supply_nets {VDD VSS}
set pin_layer   M6
set strap_layer M7
set bump_layer  M9

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
# Boxes are lists {x0 y0 x1 y1} in database units.
proc fail {message} {
    error "power_sources: $message"
}

proc open_level {level} {
    set path $::root/build/$level/3_pdn.odb
    if {![file exists $path]} {
        fail "missing database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        fail "$path holds [$block getName], not $level"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    if {[info exists ::dbu] && $dbu != $::dbu} {
        fail "$path has $dbu units per um, the top $::dbu"
    }
    set ::dbu $dbu
    return $block
}

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Wires and pins of a net on one layer, each box once
proc net_shapes {block net layer} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        fail "[$block getName] has no net $net"
    }
    set shapes [dict create]
    foreach swire [$found getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                dict set shapes [box_of $shape] 1
            }
        }
    }
    foreach bterm [$found getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] eq $layer} {
                    dict set shapes [box_of $shape] 1
                }
            }
        }
    }
    return [dict keys $shapes]
}

proc net_vias {block net bottom top} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
                lappend vias [box_of $shape]
            }
        }
    }
    return $vias
}

# Common area of two boxes, empty when they only touch
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Master to top coordinates and back. Each supported orientation only
# flips signs, so the same sign pair serves both ways.
proc orient_signs {inst} {
    set orient [$inst getOrient]
    set signs {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}}
    if {![dict exists $signs $orient]} {
        fail "[$inst getName] has orientation $orient"
    }
    return [dict get $signs $orient]
}

proc to_top {inst box} {
    lassign [orient_signs $inst] sx sy
    lassign [$inst getOrigin] ox oy
    lassign $box x0 y0 x1 y1
    set xa [expr {$ox + $sx * $x0}]
    set xb [expr {$ox + $sx * $x1}]
    set ya [expr {$oy + $sy * $y0}]
    set yb [expr {$oy + $sy * $y1}]
    return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

proc to_master {inst point} {
    lassign [orient_signs $inst] sx sy
    lassign [$inst getOrigin] ox oy
    lassign $point x y
    return [list [expr {$sx * ($x - $ox)}] [expr {$sy * ($y - $oy)}]]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
# Points are {x y} strings in um, exactly as written. Each is read back
# to database units and must fall on a shape of its net.
proc check_points {block layer net points} {
    if {[llength $points] == 0} {
        fail "[$block getName] $net gets no feed point"
    }
    set shapes [net_shapes $block $net $layer]
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $::dbu)}]
        set y [expr {round($y * $::dbu)}]
        set on 0
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on 1
                break
            }
        }
        if {!$on} {
            fail "[$block getName] $net point $point lies on no $layer shape of $net"
        }
    }
}

proc spacing {values} {
    set values [lsort -real -unique $values]
    set steps {}
    for {set index 1} {$index < [llength $values]} {incr index} {
        lappend steps [format %.3f [expr {[lindex $values $index] - [lindex $values [expr {$index - 1}]]}]]
    }
    return [list [llength $values] [lsort -real -unique $steps]]
}

proc summarize {level layer net points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    lassign [spacing $xs] columns x_steps
    lassign [spacing $ys] rows y_steps
    puts [format "%-10s %-3s %4d points on %s, %3d columns %s um apart, %3d rows %s um apart" \
        $level $net [llength $points] $layer $columns [join $x_steps /] $rows [join $y_steps /]]
}

# groups: per net, a list of {label points}; an empty label adds no comment
proc write_power_file {level layer groups} {
    set path $::root/signoff/$level.power.toml
    set channel [open $path w]
    puts $channel "# ======================================================================"
    puts $channel "# $level.power.toml  Generated by scripts/power_sources.tcl, do not edit by hand"
    puts $channel "# ======================================================================"
    puts $channel ""
    puts $channel "\[power\]"
    foreach net $::supply_nets {
        puts $channel "sources.$net = \["
        foreach {label points} [dict get $groups $net] {
            if {$label ne ""} {
                puts $channel "    # $label"
            }
            foreach point $points {
                puts $channel [format {    ["%s", %s, %s],} $layer {*}$point]
            }
        }
        puts $channel "\]"
    }
    close $channel
    puts "wrote $path"
}

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------
set top [open_level sfe_top]
foreach part $partitions {
    set part_block($part) [open_level $part]
}

# ----------------------------------------------------------------------
# Partitions: the top's via stacks onto their pins
# ----------------------------------------------------------------------
# A feed point is the centre of a crossing of a top M7 strap with a
# partition M6 pin of the same net, in the partition's own coordinates.
# A crossing without its V6 via is no feed and is left out.
set files {}
set summary {}
foreach part $partitions {
    set names {}
    foreach inst [$top getInsts] {
        if {[[$inst getMaster] getName] eq $part} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        fail "sfe_top has no instance of $part"
    }
    set names [lsort $names]

    foreach name $names {
        set inst [$top findInst $name]
        foreach net $supply_nets {
            set found($name,$net) {}
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$mterm getName]
            if {$net ni $supply_nets} {
                fail "$part has supply pin $net, expected $supply_nets"
            }
            if {[$iterm getNet] eq "NULL"} {
                fail "$name/$net is on no net of sfe_top"
            }
            set top_net [[$iterm getNet] getName]

            set pins {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $pin_layer} {
                        lappend pins [to_top $inst [box_of $shape]]
                    }
                }
            }
            set vias [net_vias $top $top_net $pin_layer $strap_layer]

            set points {}
            set missing 0
            foreach strap [net_shapes $top $top_net $strap_layer] {
                set strap_vias {}
                foreach via $vias {
                    if {[overlap $via $strap] ne ""} {
                        lappend strap_vias $via
                    }
                }
                foreach pin $pins {
                    set crossing [overlap $strap $pin]
                    if {$crossing eq ""} {
                        continue
                    }
                    set connected 0
                    foreach via $strap_vias {
                        if {[overlap $via $crossing] ne ""} {
                            set connected 1
                            break
                        }
                    }
                    if {!$connected} {
                        incr missing
                        continue
                    }
                    lassign [to_master $inst [centre $crossing]] x y
                    lappend points [list [um $x] [um $y]]
                }
            }
            if {$missing > 0} {
                puts "$name $net: $missing crossings have no V6 via and are left out"
            }
            set found($name,$net) [lsort -unique $points]
            puts [format "%-10s %-3s %4d crossings" $name $net [llength $found($name,$net)]]
        }
    }

    # Instances of one partition must agree. Where they do not, the
    # differences are printed and the instance with the fewest points,
    # the weakest feed, is used.
    set reference [lindex $names 0]
    set chosen $reference
    set fewest {}
    set differ 0
    foreach name $names {
        set total 0
        foreach net $supply_nets {
            set own $found($name,$net)
            set other $found($reference,$net)
            incr total [llength $own]
            if {$own eq $other} {
                continue
            }
            set differ 1
            set extra 0
            foreach point $own {
                if {$point ni $other} {
                    incr extra
                }
            }
            set lacking 0
            foreach point $other {
                if {$point ni $own} {
                    incr lacking
                }
            }
            puts "$part $name $net differs from $reference: $extra more points, $lacking fewer"
        }
        if {$fewest eq "" || $total < $fewest} {
            set fewest $total
            set chosen $name
        }
    }
    if {$differ} {
        puts "$part instances differ, the points of $chosen are used"
    } elseif {[llength $names] > 1} {
        puts "$part: all [llength $names] instances give the same points"
    }

    set groups [dict create]
    foreach net $supply_nets {
        set points [lsort -real -index 1 [lsort -real -index 0 $found($chosen,$net)]]
        check_points $part_block($part) $pin_layer $net $points
        dict set groups $net [list "" $points]
        lappend summary [list $part $pin_layer $net $points]
    }
    dict set files $part [list $pin_layer $groups]
}

# ----------------------------------------------------------------------
# Top: bumps over the M9 straps
# ----------------------------------------------------------------------
set die [$top getDieArea]
set pitch    [expr {round($bump_pitch * $dbu)}]
set offset_x [expr {round($bump_offset_x * $dbu)}]
set offset_y [expr {round($bump_offset_y * $dbu)}]
set half_pad [expr {round($bump_pad * $dbu) / 2}]
if {$offset_x - $half_pad < [$die xMin] || $offset_y - $half_pad < [$die yMin]} {
    fail "the first bump pad reaches outside the die"
}
set columns [expr {([$die xMax] - $half_pad - $offset_x) / $pitch + 1}]
set rows    [expr {([$die yMax] - $half_pad - $offset_y) / $pitch + 1}]

foreach net $supply_nets {
    set straps($net) [net_shapes $top $net $bump_layer]
    set bumps($net) {}
    set top_points($net) {}
}
set narrowest {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [lindex $bump_nets [expr {($row + $column) % 2}]]
        set x [expr {$offset_x + $column * $pitch}]
        set y [expr {$offset_y + $row * $pitch}]
        set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
        set points {}
        foreach strap $straps($net) {
            set under [overlap $strap $pad]
            if {$under eq ""} {
                continue
            }
            lassign $under x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            # A strap that the pad's edge cuts along its length is no feed.
            lassign $strap sx0 sy0 sx1 sy1
            if {$width < min($sx1 - $sx0, $sy1 - $sy0)} {
                continue
            }
            if {$narrowest eq "" || $width < $narrowest} {
                set narrowest $width
            }
            lassign [centre $under] px py
            lappend points [list [um $px] [um $py]]
        }
        if {[llength $points] == 0} {
            fail "the $net bump at [um $x], [um $y] covers no $bump_layer strap of $net"
        }
        set points [lsort -real -index 0 $points]
        lappend bumps($net) "bump [um $x], [um $y]" $points
        lappend top_points($net) {*}$points
    }
}
puts [format "sfe_top bumps: %d columns x %d rows at %s um, pad %s um, narrowest strap under a pad %s um" \
    $columns $rows $bump_pitch $bump_pad [um $narrowest]]

set groups [dict create]
foreach net $supply_nets {
    check_points $top $bump_layer $net $top_points($net)
    puts [format "sfe_top    %-3s %4d bumps" $net [expr {[llength $bumps($net)] / 2}]]
    dict set groups $net $bumps($net)
    lappend summary [list sfe_top $bump_layer $net $top_points($net)]
}
dict set files sfe_top [list $bump_layer $groups]

# ----------------------------------------------------------------------
# Files and summary
# ----------------------------------------------------------------------
dict for {level entry} $files {
    write_power_file $level {*}$entry
}
foreach entry $summary {
    summarize {*}$entry
}
