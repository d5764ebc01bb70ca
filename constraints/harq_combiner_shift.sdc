# Units are the kit's: ps and fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every pin of the clock tree is held to 60 ps, the target the tree is built to at the slow
# corner. A slower edge adds insertion delay toward the far macros and eats the skew budget,
# while the library's own limit of 320 ps would let it pass.
set_max_transition 60 -clock_path [all_clocks]

# The flow sets clock_tree_built once the tree exists and reads this file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the test-mode mux feeds clk to the AXI domain, so one clock reaches every
# flop, and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files and SRAMs have a typical view only, so their delays and their setup and
# hold times get 10% each way. OpenSTA scales the checks only under -cell_check, where hold takes
# the early factor and setup the late one.
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# PORT ENVIRONMENT
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# RESETS
# Both resets are asynchronous and enter two-flop synchronisers, as in functional mode. The
# bound stands in for the port budget, which can't fit under it, so their input delay is zero.
set_input_delay {*}$core_clock 0 [get_ports {rst_n axi_rst_n}]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# ALL OTHER PORTS
set inputs [get_ports -filter "direction == input && name != clk && name !~ *rst_n" *]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
