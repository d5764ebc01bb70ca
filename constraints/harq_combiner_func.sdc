# Units are the kit's: ps and fF.

# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]

# The AXI clock is the divider register behind the test-mode mux. It is defined on the
# mux output because a generated clock on the register's own output stops the tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]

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
# Functional mode: the AXI domain runs on the divider and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set axi_clock [at_mean_arrival axi_clk]

# CLOCK AND RESET
set_input_delay {*}$core_clock -max 444.5 [get_ports {axi_phase rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {axi_phase rst_n}]
set_input_delay {*}$axi_clock -max 444.5 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# Both resets are asynchronous and enter two-flop synchronisers. Bound their delay to one
# core period, and drop the hold check, which an asynchronous input can't be held to.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# INGEST
set_input_delay {*}$core_clock -max 445 [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 445 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# DRAIN
set_input_delay {*}$core_clock -max 400 [get_ports dr_ready]
set_input_delay {*}$core_clock -min 0 [get_ports dr_ready]
set_output_delay {*}$core_clock -max 400 [get_ports dr_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports dr_* -filter "direction == output"]

# DECODER RESULT
set_input_delay {*}$core_clock -max 355 [get_ports res_*]
set_input_delay {*}$core_clock -min 0 [get_ports res_*]

# OCCASION
set_input_delay {*}$core_clock -max 310 [get_ports occ_*]
set_input_delay {*}$core_clock -min 0 [get_ports occ_*]

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input && name != axi_phase && name != axi_rst_n" axi_*]
set_input_delay {*}$axi_clock -max 710 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 710 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi_clock -min 0 [get_ports axi_* -filter "direction == output"]

# TEST
set_input_delay {*}$core_clock -max 444.5 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 444.5 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
