# ======================================================================
# port_hold.tcl  Hold margin of the top's input-port paths
# ======================================================================
# Sourced by eco_repair.tcl at the top, after its hold repair.
#
# An input port's delay counts from the register nearest the mean
# arrival of its clock (at_mean_arrival). The top's own timing takes
# that mean over the top's registers; flat timing, which sees every
# register of the partitions too, takes a register of a slice. On the
# base of the scratch run T8s, at FF, that reference clocked 8.0 ps
# earlier flat (358.9 ps) than at the top (366.9 ps), and the same input
# paths lost 8.0 ps of hold there, and 12.2 ps into a slice's scan input
# with its view's difference: scan_in[2] into slice 0 held +12.1 ps at
# the top, just over the repair's 12 ps, and -0.1 ps flat.
#
# So the paths that start at an input port get the repair's margin plus
# that reference difference, PORT_HOLD_MARGIN (20 ps), in a second hold
# repair that leaves out every path launched by a register or by a
# partition. Register-to-register paths keep the stage's margin.

proc repair_port_hold {margin} {
    set launch [all_registers -clock_pins]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk ring_clk} {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin] > 0} {
                lappend launch {*}$pin
            }
        }
    }
    if {[llength $launch] == 0} {
        error "port_hold.tcl: no launching clock pin found"
    }
    set_false_path -hold -from $launch
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10
    unset_path_exceptions -hold -from $launch
}
