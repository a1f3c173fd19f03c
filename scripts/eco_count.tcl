# ======================================================================
# eco_count.tcl  Instances changed between a base and an ECO database
# ======================================================================

# Usage: BASE=<base odb> ECO=<eco odb> openroad -exit -no_init scripts/eco_count.tcl

set limit_pct 3.0

source [file join [file dirname [file normalize [info script]]] results.tcl]

proc finish {} {
    finish_count
}

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------
# Fill and decap (FILLER*, FILLERxp5*, DECAPx1 to DECAPx10 and DECAPx2b
# of every flavour, LEF class CORE SPACER) are not counted.
proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"
        || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]}]
}

# Name to {master x y orientation} of every counted instance
proc instances {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        error "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
        error "$path holds no block"
    }
    set found [dict create]
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} {
            incr fill
            continue
        }
        dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list [$block getName] $found $fill [clock_nets $block]]
}

# Name to {cells, ports, wiring, special wires, special} of every
# clock net. The cells are each pin's instance, master, place and
# orientation. The wiring is the routing of the net's statement in a DEF
# of the block, patches included, so that a wire rewritten with the same
# shapes in another order counts as changed too.
proc clock_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend cells [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        set ports [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
        dict set nets [$net getName] [list [lsort $cells] $ports "" \
            [llength [$net getSWires]] [$net isSpecial]]
    }

    close [file tempfile def_file .def]
    odb::write_def $block $def_file
    set file [open $def_file r]
    set inside 0
    set current ""
    set pin_list 0
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^- (\S+)} $line -> name]} {
            set current [expr {[dict exists $nets $name] ? $name : ""}]
            set pin_list 1
        }

        # The pin list, up to the first '+', follows the order of the
        # net's pins, which the cells compare as a set.
        if {$pin_list} {
            set plus [string first + $line]
            if {$plus < 0} {
                continue
            }
            set line [string range $line $plus end]
            set pin_list 0
        }
        if {$current ne ""} {
            dict set nets $current [lreplace [dict get $nets $current] 2 2 \
                "[lindex [dict get $nets $current] 2]$line\n"]
        }
    }
    close $file
    file delete $def_file
    dict for {name entry} $nets {
        if {[lindex $entry 2] eq ""} {
            error "no DEF statement for the clock net $name"
        }
    }
    return $nets
}

set views {}
foreach name {BASE ECO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        result 0 inputs "$name is not set"
        continue
    }
    set path $::env($name)
    if {![file exists $path]} {
        result 0 inputs "missing $name database $path"
        continue
    }
    if {[catch {instances $path} view]} {
        result 0 inputs $view
        continue
    }
    lassign $view block found fill
    puts [format "%-4s %s: block %s, %d counted instances, %d fill and decap left out" \
        [string tolower $name] $path $block [dict size $found] $fill]
    dict set views $name $view
}
if {[dict size $views] < 2} {
    finish
}
lassign [dict get $views BASE] base_block base - base_clocks
lassign [dict get $views ECO] eco_block eco - eco_clocks
if {$base_block ne $eco_block} {
    result 0 inputs "base block $base_block, ECO block $eco_block"
    finish
}
if {[dict size $base] == 0} {
    result 0 inputs "the base holds no counted instance"
    finish
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
set added {}
set removed {}
set moved {}
set resized {}
dict for {name entry} $eco {
    if {![dict exists $base $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base $name] master x y orient
    lassign $entry eco_master eco_x eco_y eco_orient
    if {$eco_master ne $master} {
        lappend resized $name
    }
    if {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient} {
        lappend moved $name
    }
}
dict for {name entry} $base {
    if {![dict exists $eco $name]} {
        lappend removed $name
    }
}

foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
    puts [format "%-8s %6d  %s" $label [llength $names] [lrange $names 0 2]]
}

# An instance both moved and resized is changed once.
set changed [dict create]
foreach name [concat $added $removed $moved $resized] {
    dict set changed $name 1
}
set total [dict size $changed]
set share [expr {100.0 * $total / [dict size $base]}]
set added_moved [llength [lsort -unique [concat $added $moved]]]
result [expr {$share <= $limit_pct}] eco_changed [format \
    "%s: %d of %d instances changed (%.2f%%, limit %.0f%%), %d of them added or moved" \
    $base_block $total [dict size $base] $share $limit_pct $added_moved]

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------
# Every clock net of the base must come through with the same cells on
# the same pins, masters and places, the same ports and the same
# wiring, and the ECO may add none.
set clock_changes {}
foreach name [lsort -unique [concat [dict keys $base_clocks] [dict keys $eco_clocks]]] {
    if {![dict exists $eco_clocks $name]} {
        lappend clock_changes "$name removed"
        continue
    }
    if {![dict exists $base_clocks $name]} {
        lappend clock_changes "$name added"
        continue
    }
    set what {}
    foreach part {cells ports wiring "special wires" special} \
            old [dict get $base_clocks $name] new [dict get $eco_clocks $name] {
        if {$old ne $new} {
            lappend what $part
        }
    }
    if {[llength $what] > 0} {
        lappend clock_changes "$name [join $what /]"
    }
}
foreach change [lrange $clock_changes 0 9] {
    puts "clock   $change"
}
set clock_count [dict size $base_clocks]
if {$clock_count == 0} {
    result 0 clock_nets "$base_block: the base holds no clock net"
} else {
    result [expr {[llength $clock_changes] == 0}] clock_nets [format \
        "%s: %d of %d clock nets differ from the base" \
        $base_block [llength $clock_changes] $clock_count]
}

finish
