kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeram7_64x28 = 0.6
fakeram7_64x21 = 0.6

[timing]
max_delay_ns = 0.8889

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
input_ns = [0.0, 0.4445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["occ_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CLOCK, RESET AND TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# OUTLINE
# The outline fixed at RTL freeze: 53% starting utilisation of the frozen RTL's cells and macros
# (11,467.2 um2), in a 1.5:1 die.
[[goal]]
figure = "die_area_um2"
max = 22954
