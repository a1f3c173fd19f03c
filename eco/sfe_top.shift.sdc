# ======================================================================
# sfe_top.shift.sdc  Top level constraints, scan shift mode, ECO revision
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Both clocks come from the tester's timing generator with one waveform
# during shift, so they are timed as synchronous.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Test mode holds SE of every partition clock gate at 1, and OpenSTA
# passes no edge through an ICG in that state, which would leave every
# partition register unclocked. A combinational clock on each gate
# output carries clk through the open gate.
foreach gate {u_gate_slice0 u_gate_slice1 u_gate_update u_gate_slice2 u_gate_slice3} {
    create_generated_clock -name clk_$gate -source [get_ports clk] -combinational \
        [get_pins $gate.u_icg/GCLK]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The partitions' macros have a typical view only, so their delays
# carry 10 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# Shift mode holds scan shift and test mode on, so every scan flop
# takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------
# The tester drives inputs at most 3 ns after the edge and strobes the
# outputs 3 ns before the next one, 30 % of the shift period each. The
# error bus on the south edge keeps the tester's budget, so this mode is
# the base's.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
# The last chain of every partition and of the top is its ring_clk chain.
set clk_scan_in   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[38] scan_in[39] scan_in[40]}
set clk_scan_out  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[38] scan_out[39] scan_out[40]}
set ring_scan_in  {scan_in[7] scan_in[15] scan_in[23] scan_in[31] scan_in[37] scan_in[41]}
set ring_scan_out {scan_out[7] scan_out[15] scan_out[23] scan_out[31] scan_out[37] scan_out[41]}
set clk_inputs   [get_ports [concat {in_valid in_data[*] err_valid err_sign[*]} $clk_scan_in]]
set clk_outputs  [get_ports [concat {out_valid out_data[*]} $clk_scan_out]]
set ring_inputs  [get_ports [concat {ring_in_valid ring_in_data[*]} $ring_scan_in]]
set ring_outputs [get_ports [concat {ring_out_valid ring_out_data[*]} $ring_scan_out]]

set_input_delay  {*}$outside      -max 3000 $clk_inputs
set_input_delay  {*}$outside      -min 0    $clk_inputs
set_output_delay {*}$outside      -max 3000 $clk_outputs
set_output_delay {*}$outside      -min 0    $clk_outputs
set_input_delay  {*}$ring_outside -max 3000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
set_input_delay {*}$outside      0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n assert at any time and reach only the two stages
# of their reset synchronizers. Their delay is bounded to one functional
# clk period and the removal check is dropped, because the synchronizer
# resolves the release.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# Scan chains never cross between clk and ring_clk, so every path between
# them is a functional crossing that shift never captures (scan_en selects
# SI). They keep the functional bound of one clk period, without clock
# latency, and no hold check, as in functional mode. The clk side includes
# the gate clocks above, which clock every partition register in this
# mode: flat timing found the partitions' ring node holding registers
# timed against them (hold -173.8 ps at SS).
set clk_side [get_clocks {clk clk_u_gate_*}]
set_max_delay 941 -ignore_clock_latency -from $clk_side -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to $clk_side
set_false_path -hold -from $clk_side -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $clk_side
