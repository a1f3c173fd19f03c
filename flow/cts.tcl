# ======================================================================
# cts.tcl  Clock trees, timing repair at two corners
# ======================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/corners.tcl

open_corner_checkpoint [env_or IN $out/4_place.odb] 0
set stage_start [clock seconds]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every switching port gets a buffer of its own. A port wired straight
# to a far register (a scan input to the first flop of its chain) can
# then be repaired like any other net.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------
# The tree builder gives memories a macro tree of their own, which
# clocks them well ahead of the registers. Their clock pins are taken
# off the net here and hung on the register tree after it is built.
set memory_clock_pins {
    fakeregfile_128x64 {rclk wclk}
    fakeram7_64x28     {clk}
}

set held_pins {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_clock_pins $master]} {
        continue
    }
    foreach pin [dict get $memory_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts.tcl: [$inst getName]/$pin has no clock net"
        }
        lappend held_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] 1
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Macro sinks at the top are the partitions, whose Liberty gives the
# insertion delay of their own trees.
# Leaf clusters are kept to 16 sinks within 40 um, because larger ones
# at the partition edges passed the 60 ps clock slew limit at TT. The
# slice takes 12: its input port registers along the west edge still
# read 66.6 ps at TT on leaves of 16, with SLVT leaf buffers.
# The top's trees are drawn by clock_trunk.tcl, the partitions' built
# by the tree builder.
set clock_buffer BUFx12f_ASAP7_75t_$primary_tag
if {$level eq "sfe_top"} {
    source $flow_dir/clock_trunk.tcl
} else {
    clock_tree_synthesis \
        -buf_list $clock_buffer \
        -root_buf $clock_buffer \
        -sink_clustering_enable \
        -sink_clustering_size [expr {$level eq "sfe_slice" ? 12 : 16}] \
        -sink_clustering_max_diameter 40 \
        -repair_clock_nets \
        -dont_use_dummy_load \
        -apply_ndr none
}

# ----------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------
# Each memory clock pin joins the leaf net nearest to it in the tree of
# its old net. A leaf net is driven by a tree buffer and clocks at
# least one register.
proc tree_leaves {root_name} {
    set root [[block] findNet $root_name]
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set clocks_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                set clocks_register 1
            } elseif {![dict exists $::cells_before [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$clocks_register && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# A memory's clock pins carry about 50 fF, four times a leaf of
# registers. On a register leaf they made that leaf's registers the
# latest of the partition, so each memory gets a leaf buffer of its
# own, fed by the net that feeds the nearest register leaf.
set memory_leaf_cell $clock_buffer
set by_memory [dict create]
foreach held $held_pins {
    dict lappend by_memory [[[lindex $held 0] getInst] getName] $held
}

set reconnected {}
dict for {memory pins} $by_memory {
    lassign [lindex $pins 0] first_iterm net_name
    set pin_box [$first_iterm getBBox]
    set nearest ""
    set best_distance ""
    foreach leaf [tree_leaves $net_name] {
        lassign [net_driver_location $leaf] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "cts.tcl: no register leaf on $net_name for $memory"
    }

    set feed [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    set name clkbuf_memory_[string map {\\ {} . _ [ _ ] _} $memory]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $memory_leaf_cell] $name]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set leaf_net [odb::dbNet_create [block] ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach held $pins {
        set iterm [lindex $held 0]
        $iterm connect $leaf_net
        lappend reconnected [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [$leaf_net getName] [um $best_distance]]
    }
}

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------
# The SDC is read again with the tree built, so that input and output
# budgets count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_seconds [expr {[clock seconds] - $stage_start}]
set report [open $out/reports/cts.txt w]
puts $report "Clock tree of $level, slow and fast corners, 5% derates"
puts $report ""
puts $report [format "%-34s %14s" "Before repair" "Value"]
write_figures $report

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# The hold margin of 15 ps covers the difference between the
# partition alone and the flat layout (up to 6 ps), and the loss from
# estimated to extracted parasitics seen at the first routes.
set setup_margin [env_or SETUP_MARGIN 5]
set hold_margin  [env_or HOLD_MARGIN 15]
repair_design
repair_setup_and_hold $setup_margin $hold_margin
global_connect

# No optimize_mirroring here: on the same input it flipped one or two
# different cells from run to run, so the stage did not repeat.
detailed_placement
run_clean "check_placement" { check_placement -verbose }
check_macros
check_supply_pins
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
puts $report ""
puts $report [format "%-34s %14s" "After repair" "Value"]
write_figures $report
puts $report [format "%-34s %14d" "Clock tree and repair (s)" [expr {[clock seconds] - $stage_start}]]
puts $report [format "%-34s %14d" "Clock tree alone (s)" $tree_seconds]
puts $report ""

# Register arrivals by clock and corner, and the spread of the
# registers on port paths around the mean of all registers. Port
# registers are found through the logic between them and the port,
# clock ports aside.
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set registers [dict create]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]] || [dict size $seen] > 200} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                    if {[$master isSequential]} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set next [$other getNet]
                        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
                            && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                            lappend queue $next
                        }
                    }
                }
            }
        }
    }
    return $registers
}

set port_regs [port_registers]
puts $report [format "%-10s %-8s %8s %10s %10s %10s %10s %12s" \
    Clock Corner Registers "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)" "Port max (ps)"]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {[dict size $means] == 0} {
        continue
    }
    foreach corner [dict keys $means] {
        set mean [expr {[dict get $means $corner] * 1e12}]
        set low ""
        set high ""
        set port_off 0.0
        dict for {pin corners} $pins {
            set arrival [expr {[dict get $corners $corner] * 1e12}]
            if {$low eq "" || $arrival < $low} { set low $arrival }
            if {$high eq "" || $arrival > $high} { set high $arrival }
            set owner [get_full_name [$pin instance]]
            if {[dict exists $port_regs $owner]} {
                set port_off [expr {max($port_off, abs($arrival - $mean))}]
            }
        }
        puts $report [format "%-10s %-8s %8d %10.1f %10.1f %10.1f %10.1f %12.1f" \
            $name $corner [dict size $pins] $low $high $mean [expr {$high - $low}] $port_off]
    }
}

puts $report ""
puts $report [format "%-48s %-40s %10s" "Memory clock pin" "Leaf net" "Dist (um)"]
foreach line $reconnected {
    puts $report [format "%-48s %-40s %10.1f" {*}$line]
}
close $report

report_clock_skew > $out/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/reports/cts_paths.txt

write_db $out/5_cts.odb
