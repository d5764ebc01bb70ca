include = ["signoff/harq_combiner.limits.toml", "build/eco/flow/frozen_except.toml"]
design = "eco/design.json"
patience = 4

# The checks read the ECO's final database. The logic and frozen groups can also run on the
# database before routing, with -D eco_stage=3_3_repair.
[vars]
eco_stage = "6_final"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/$eco_stage.odb"
gds = "build/eco/flow/6_final.gds"

# FROZEN LAYOUT
# The ECO changes the routed database of the frozen block. Its ports, pin shapes, pin order,
# outline and placed cells stay, macros among them, and so does the clock tree.
# The cone copy removes the cells that fed the RD stage's LLR registers, whose names the frozen
# flow generates anew in every build, so make writes the except list with the cone copy
# (eco/frozen_except.py) and the list is included above. Every entry must match a change,
# because the check fails on one that does not. Fill cells need no entry.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The cone copy removes the inverters and hold buffers that fed the LLR registers of the RD stage, because their D pins now take the weighted LLRs, and the 18 new flops are new sinks of existing clock-tree leaves. The cone copy's report and the ECO synthesis's register report list them."

# SIZE OF THE CHANGE
# On the run-7 database the cone copy added 1,398 cells, the 18 flops among them, and the repair
# before routing 39 more (1,437 as the frozen check counts them before routing). The bound leaves
# 163 cells for antenna diodes and for repair on the closing database, so that a change which
# has grown past that is seen.
[[goal]]
figure = "cells_added"
max = 1600

# Both legalisations lock every frozen cell, so none may move.
[[goal]]
figure = "cells_moved"
max = 0

# The routing stage routes every net again, so this figure is recorded without a bound.
[[goal]]
figure = "nets_rerouted"

# Release 1.2 gates the macro clock pins for at least 20% less power than release 1.1 (173.12 mW)
# on the same workload.
[[goal]]
figure = "power_mw"
max = 138.5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_combiner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_combiner_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
reason = "resets come from outside pins and pass two flip-flops of their own clock"

# CLOCK OFFSETS
[[timing.offset]]
name = ["u_clocks.divider_q_reg"]
reason = "the divider register is clocked from the root buffer beside the clock pin, so that the AXI clock's insertion through it stays within 420 ps; axi_phase is timed to that early edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wdata[7]", "axi_wdata[15]", "axi_wdata[23]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "reserved bits of the register map, which no writable field occupies"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

# SYNTHESIS
[[retimed]]
registers = ["g_column[3].u_column.ra_words[7]", "g_column[3].u_column.in_a[7]", "g_column[3].u_column.ac_words[7]", "g_column[3].u_column.u_match_a_commit.write_lane_in_a[7]"]
reason = "lane 31 always belongs to word A (all ones shifted left by at most 31), so synthesis replaces its lane flags, which have no reset, by the constant"

# POWER
[power]
workload = "test=workload"
