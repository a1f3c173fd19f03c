# ======================================================================
# pdn.tcl  Power grid of a partition or of the top
# ======================================================================

source [file dirname [file normalize [info script]]]/session.tcl

read_db [require_file [env_or IN $out/2_floorplan.odb]]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "sfe_top"} {
    # ------------------------------------------------------------------
    # Partition grid
    # ------------------------------------------------------------------
    # Rails on M1 and M2, straps on M5 and M6. The M6 straps are the
    # block's supply pins, which the top reaches from M7.
    #
    # The update engine's banks draw 3.39 mW each on 14.6 x 6 um, and at
    # a 5.4 um pitch one M6 pair crossed each bank near its edge. Its
    # static drop read 1.82% against 1% (run U8), nearly all of it in
    # the bank's thin M5 straps and their single V5 cuts. There the M6
    # pitch is halved, and the banks' own M5 straps are wider and
    # twice as dense.
    set m6_pitch        5.4
    set memory_m5_width 0.12
    set memory_m5_space 0.072
    set memory_m5_pitch 2.7
    if {$level eq "sfe_update"} {
        set m6_pitch        2.7
        set memory_m5_width 0.312
        set memory_m5_space 0.1
        set memory_m5_pitch 1.35
    }
    define_pdn_grid -name core -voltage_domains CORE -pins {M6}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # memories: M5 straps across their M4 supply bars
    set memory_masters {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $memory_masters} {
            lappend memory_masters $master
        }
    }
    if {[llength $memory_masters] == 0} {
        error "pdn.tcl: $level has no memories"
    }
    # The core grid stops at the macro grid's halo. At 2 um, the same as
    # the placement halo, the first rail beside a memory lay on that edge
    # and got no strap (1.86% of VSS drop at one cell of the slice), so
    # the grid's halo is half the placement halo.
    define_pdn_grid -name memories -voltage_domains CORE -macro \
        -cells $memory_masters -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -spacing $memory_m5_space \
        -pitch $memory_m5_pitch -offset 1.0
    # At most two cuts a crossing: with wider straps pdngen drew a 1 x 5
    # array whose M4 patch (0.312 x 0.096 um) breaks M4.W.3 where the
    # black-box memory has no bar of its own in the GDS.
    add_pdn_connect -grid memories -layers {M4 M5} -max_columns 2
    add_pdn_connect -grid memories -layers {M5 M6}
} else {
    # ------------------------------------------------------------------
    # Top grid
    # ------------------------------------------------------------------
    # Channel rails and straps as in the partitions, M7 straps down to
    # the partitions' M6 pins, and a mesh on M8 and M9 whose M9 straps
    # are the top's supply pins. The mesh carries the current sideways
    # from the bumps, and at 1.6 um straps 10.8 um apart the drop over
    # the update engine (17 mW on 139 x 26 um) read 3.7% VDD and 4.2%
    # VSS against 2%. Straps of 1.9 um (the deck allows under 2 um) 4.6
    # um apart read 1.8% and 1.9% on the same layout; denser M7 straps
    # gained under 0.1%.
    define_pdn_grid -name core -voltage_domains CORE -pins {M9}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.9   -spacing 0.4   -pitch 4.6  -offset 3.0
    add_pdn_stripe -grid core -layer M9 -width 1.9   -spacing 0.4   -pitch 4.6  -offset 4.85
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Cuts above M6 are spread to the deck's via spacing: pdngen's own
    # arrays stand too close on V6 and V8.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name partitions -voltage_domains CORE -macro \
        -cells $partitions -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_supply_pins
foreach net {VDD VSS} {
    run_clean "check_power_grid $net" { check_power_grid -net $net }
}

write_db $out/3_pdn.odb
