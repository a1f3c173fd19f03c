# ======================================================================
# final.tcl  Final database, DEF, netlist, GDS and reports
# ======================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/extract.tcl

set in [require_file [env_or IN $out/6_eco.odb]]
set stage_start [clock seconds]
set spef [extract_in_child $in $out/6_final.spef $out/logs/6_final_extract.log]
open_extracted_checkpoint $in $spef

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------
global_connect
check_supply_pins
write_db  $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# Streamed by KLayout with the platform's layer map. LEF paths are
# handed over whole, so the DEF's folder does not matter. The top takes
# in the partitions' own GDS.
set stream_lefs $lef_files
set stream_gds  $gds_files
if {$level eq "sfe_top"} {
    foreach part $partitions {
        lappend stream_lefs $build_dir/$part/abstract/$part.lef
        lappend stream_gds  [require_file $build_dir/$part/6_final.gds]
    }
}
set python [env_or PYTHON_EXE python3]
exec $python $flow_dir/stream.py \
    --tech $klayout_tech \
    --def $out/6_final.def \
    --top $level \
    --lef {*}$stream_lefs \
    --gds {*}$stream_gds \
    --allow-empty [join $gds_allow_empty |] \
    --out $out/6_final.gds \
    > $out/logs/6_final_stream.log 2>@1
require_file $out/6_final.gds

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------
set report [open $out/reports/final.txt w]
puts $report "Final layout of $level, extracted, slow and fast corners, 5% derates"
puts $report ""
puts $report [format "%-34s %14s" "Item" "Value"]
write_figures $report

# Signal wire length and vias
set wire_length 0
set vias 0
set decoder [odb::dbWireDecoder]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[info exists last_point]} {
                lassign $last_point last_x last_y
                incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_point [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            unset -nocomplain last_point
        }
    }
}
puts $report [format "%-34s %14.1f" "Signal wire length (um)" [um $wire_length]]
puts $report [format "%-34s %14d" "Signal vias" $vias]
puts $report [format "%-34s %14d" "Final stage (s)" [expr {[clock seconds] - $stage_start}]]
close $report

report_clock_skew > $out/reports/final_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/reports/final_paths.txt
