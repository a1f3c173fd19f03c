# ======================================================================
# flat_load.tcl  Flat sta session of the top and its partitions
# ======================================================================

# Sourced by flat_timing.tcl and clock_skew.tcl. Besides CORNER and
# MODE, BUILD_DIR and SIGNOFF_DIR point at other build and sign-off
# folders, and FLAT_WORK at the scratch folder (default BUILD_DIR/flat).
#
# FLAT_DEV=1 is a development aid. It reads whatever 6_final.v files
# BUILD_DIR holds, such as netlists written from placed databases, and
# no parasitics. Its figures are no sign-off result, so such a run
# always fails.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set development [expr {[setting FLAT_DEV 0] eq "1"}]

# ----------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] results.tcl]

proc finish {} {
    if {$::development} {
        result 0 development "FLAT_DEV run without parasitics, no sign-off figure"
    }
    finish_count
}

# Ends the session when a later check cannot run
proc stop {name detail} {
    result 0 $name $detail
    finish
}

# Runs a script and returns what it printed, messages included
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        puts -nonewline $text
        return -code error $message
    }
    return $text
}

proc warnings {text} {
    return [regexp -all -inline -line {^Warning.*$} $text]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
# platform.tcl loops over corner and file names at global level, so it
# is read before any of the settings below.
if {[catch {source $root/flow/platform.tcl} message]} {
    stop liberty "platform settings: $message"
}

# Paths are kept as given, so that messages name them as the caller does.
proc absolute {path} {
    return [file join [pwd] $path]
}
set build_dir   [absolute [setting BUILD_DIR $root/build]]
set signoff_dir [absolute [setting SIGNOFF_DIR $build_dir/signoff]]
set work_dir    [absolute [setting FLAT_WORK $build_dir/flat]]
set corner      [setting CORNER]
set mode        [setting MODE]
if {$corner ni {slow fast}} {
    stop settings "CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    stop settings "MODE must be func or shift, not '$mode'"
}
set corner_tag [dict get {slow SS fast FF} $corner]

set levels {sfe_slice sfe_update sfe_top}
set partitions {
    u_slice0  sfe_slice
    u_slice1  sfe_slice
    u_slice2  sfe_slice
    u_slice3  sfe_slice
    u_update  sfe_update
}
set memory_plan {
    fakeregfile_128x64  8
    fakeram7_64x28      4
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
set netlists {}
set spefs {}
foreach level $levels {
    dict set netlists $level $build_dir/$level/6_final.v
    dict set spefs $level $signoff_dir/$level/parasitics/$corner_tag.spef
}
set inputs [dict values $netlists]
if {!$development} {
    lappend inputs {*}[dict values $spefs]
}
set missing 0
foreach path $inputs {
    if {![file exists $path]} {
        result 0 input "missing $path"
        incr missing
    }
}
if {$missing > 0} {
    finish
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# Sign-off reads the kit's clock gates with the condition removed from
# the enabled falling arc, because a gate held open by SE otherwise
# passes no rising edge. The same copy is made here.
proc timer_view {lib} {
    if {[file extension $lib] ne ".lib"} {
        return $lib
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] == 0} {
        return $lib
    }
    file mkdir $::work_dir/liberty
    set copy $::work_dir/liberty/[file tail $lib]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

suppress_msg 1212
foreach lib [lib_files $corner] {
    if {![file exists $lib]} {
        stop liberty "missing $lib"
    }
    if {[catch {read_liberty [timer_view $lib]} message]} {
        stop liberty "$lib: $message"
    }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
# The top's 6_final.v instantiates sfe_slice and sfe_update without
# defining them. The partitions' own netlists define those modules, so
# they take the place of the abstracts.
if {[catch {
    set text [captured {
        dict for {level path} $netlists {
            read_verilog $path
        }
        link_design sfe_top
    }]
} message]} {
    stop link $message
}
# Tap, fill and decap cells are physical only and have no timing view.
set physical {^(TAPCELL|FILLER|DECAP)}
set link_warnings [lsearch -all -inline -not -regexp [warnings $text] \
    {module (TAPCELL|FILLER|DECAP)\S* not found}]

set no_view [dict create]
set masters [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_name [$inst cell]]
    dict incr masters $name
    if {[$inst liberty_cell] eq "NULL"} {
        dict incr no_view $name
    }
}
set untimed [dict filter $no_view script {name count} {
    expr {![regexp $physical $name]}
}]
set leaf_count [tcl::mathop::+ 0 {*}[dict values $masters]]
result [expr {[dict size $untimed] == 0 && [llength $link_warnings] == 0 && $leaf_count > 0}] link \
    "$leaf_count leaf instances, cells without Liberty: [expr {[dict size $untimed] ? $untimed : {none}}], [llength $link_warnings] other warnings [lrange $link_warnings 0 1]"

set part_missing {}
dict for {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0 || [get_name [[lindex $cell 0] cell]] ne $level
            || [[lindex $cell 0] is_leaf]} {
        lappend part_missing $instance
    }
}
result [expr {[llength $part_missing] == 0}] partitions \
    "[expr {[dict size $partitions] - [llength $part_missing]}] of [dict size $partitions] partition instances linked to their netlists [lrange $part_missing 0 2]"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
# The memories have a typical view only, which platform.tcl reads at
# every corner after the standard cells.
dict for {name planned} $memory_plan {
    set lib_cells [get_lib_cells -quiet */$name]
    set count [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    set blind [expr {[dict exists $no_view $name] ? [dict get $no_view $name] : 0}]
    if {[llength $lib_cells] == 0} {
        result 0 memory_liberty "$name: no Liberty cell read"
        continue
    }
    set library [get_name [[lindex $lib_cells 0] liberty_library]]
    result [expr {$count == $planned && $blind == 0}] memory_liberty \
        "$name from library $library: $count instances ($planned planned), $blind without timing view"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
proc read_parasitics {path instance} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    set options {}
    if {$instance ne ""} {
        set options [list -path $instance]
    }
    set status [catch {captured {read_spef {*}$options $path}} text]
    sta::set_path_divider /
    if {$status} {
        return -code error $text
    }
    return $text
}

proc load_parasitics {} {
    set spef_warnings {}
    set jobs [list "" [dict get $::spefs sfe_top]]
    dict for {instance level} $::partitions {
        lappend jobs $instance [dict get $::spefs $level]
    }
    foreach {instance path} $jobs {
        if {[catch {read_parasitics $path $instance} text]} {
            stop parasitics "$path: $text"
        }
        lappend spef_warnings {*}[warnings $text]
    }
    return $spef_warnings
}

if {!$development} {
    set spef_warnings [load_parasitics]
    result [expr {[llength $spef_warnings] == 0}] parasitics_read \
        "[llength $spef_warnings] warnings reading the top's SPEF and [dict size $partitions] partition copies [lrange $spef_warnings 0 1]"
    # A driver whose net has no other pin (an unread output, a spare
    # buffer, an unused trunk tap) has no wire and no SPEF entry, and
    # times nothing. It is counted apart; any other driver fails.
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop parasitics_annotated "report_parasitic_annotation not understood: [string trim $text]"
    }
    set section ""
    set listed 0
    set floating 0
    set loaded {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {[regexp {^Found \d+ unannotated} $name]} {
            set section unannotated
            continue
        } elseif {[regexp {^Found \d+ partially} $name]} {
            set section partial
            continue
        } elseif {$name eq "" || $section ne "unannotated"} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            stop parasitics_annotated "unannotated driver $name not found"
        }
        incr listed
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]]
            + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            incr floating
        } else {
            lappend loaded $name
        }
    }
    if {$listed != $unannotated} {
        stop parasitics_annotated "$unannotated unannotated drivers reported, $listed listed"
    }
    result [expr {[llength $loaded] == 0 && $partial == 0}] parasitics_annotated \
        "[llength $loaded] unannotated drivers with loads [lrange $loaded 0 1],\
        $partial partially annotated, $floating without loads"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The top's SDC is sourced as sign-off sources it: from the project's
# root, with SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE set, and with
# clock_tree_built set, so that at_mean_arrival measures the built tree.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner_tag SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
# The ECO revision's top has constraints of its own (SDC_DIR=eco).
set sdc [absolute [setting SDC_DIR $root/constraints]]/sfe_top.$mode.sdc
if {![file exists $sdc]} {
    stop constraints "missing $sdc"
}
set here [pwd]
cd $root
set status [catch {captured {uplevel #0 [list source $sdc]}} text]
cd $here
if {$status} {
    stop constraints "[file tail $sdc]: $text"
}
puts -nonewline $text
set sdc_warnings [warnings $text]
result [expr {[llength $sdc_warnings] == 0}] constraints \
    "[file tail $sdc]: [llength $sdc_warnings] warnings [lrange $sdc_warnings 0 1]"
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A later set_load would not reach the nets' reduced models, which the
# SDC's arrival queries have already built. Sign-off reads the SPEF
# again at this point, and so does this session.
if {!$development} {
    load_parasitics
}

# ----------------------------------------------------------------------
# Clocks reach the registers
# ----------------------------------------------------------------------
set clock_pins [sta::all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
    }
}
result [expr {[llength $clock_pins] > 0 && $unclocked == 0}] clocked \
    "[llength $clock_pins] register clock pins, $unclocked without a clock ($mode)"
