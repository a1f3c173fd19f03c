# ======================================================================
# sfe_top.func.sdc  Top level constraints, functional mode, ECO revision
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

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
# Functional mode holds scan shift and test mode off, so the clock gates
# follow their enables and the scan flops take D.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# clk interface
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 358 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data[*]}]
# Carrier recovery moves to the south end of the strip, and the error
# bus with it, so its ports take 471 ps outside in place of 424. The
# MIMO equalizer's input registers move farther east, so the east
# outputs take 489 ps outside in place of 376.
set_input_delay  {*}$outside -max 471 [get_ports {err_valid err_sign[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {err_valid err_sign[*]}]
set_output_delay {*}$outside -max 489 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*]}]

# The scan ports carry no function while scan_en is 0, and their real
# budget is shift mode's. Here they keep a bound of 100 ps outside, so
# that no port is left untimed, because a chain that leaves slice 0 runs
# about 700 um to the south edge. Each chain stays in one clock domain,
# so its ports are timed on that domain's clock: the last chain of every
# partition and of the top is its ring_clk chain.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[38] scan_in[39] scan_in[40]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[38] scan_out[39] scan_out[40]}]
set ring_scan_in  [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31] scan_in[37] scan_in[41]}]
set ring_scan_out [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31] scan_out[37] scan_out[41]}]
set_input_delay  {*}$outside -max 100 $clk_scan_in
set_input_delay  {*}$outside -min 0   $clk_scan_in
set_output_delay {*}$outside -max 100 $clk_scan_out
set_output_delay {*}$outside -min 0   $clk_scan_out

# ----------------------------------------------------------------------
# ring_clk interface
# ----------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 3600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -max 100 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0   $ring_scan_in
set_output_delay {*}$ring_outside -max 100 $ring_scan_out
set_output_delay {*}$ring_outside -min 0   $ring_scan_out
set_output_delay {*}$ring_outside -max 3600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
set_input_delay {*}$outside      0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n assert at any time and reach only the two stages
# of their reset synchronizers. Their delay is bounded to one clk period
# and the removal check is dropped, because the synchronizer resolves
# the release.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer or on a register whose bus a synchronized handshake holds
# stable, so the delay is bounded to one clk period, without clock
# latency, and the hold check is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
