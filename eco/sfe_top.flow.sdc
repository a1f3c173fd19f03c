# ======================================================================
# sfe_top.flow.sdc  Top constraints for the ECO stages
# ======================================================================

# The bounds below are the base flow's, on the ECO revision's budgets.
source $::root/eco/sfe_top.func.sdc

# The flow lets scan_en and test_mode switch (flow_test.sdc), and their
# trees run the whole 725 um strip, about 0.8 ns at the slow corner.
# Both are static in both modes, so their paths get a bound of 3 ns in
# place of the clk crossing bound of one period, which only repair reads.
set_max_delay 3000 -from [get_ports {scan_en test_mode}]

# Long nets in the crowded channels came out up to 1.6 times slower
# after routing than their estimates at global route: repaired to 250 ps,
# seven pins still read 319 to 403 ps against the kit's 320 ps. The flow
# repairs the top to 160 ps.
set_max_transition 160 [current_design]
