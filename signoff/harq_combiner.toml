include = "signoff/harq_combiner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
names = ["in_rsvd"]
reason = "tag bits reserved at freeze for the late weighting field"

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

# Release 1.2 gates the macro clock pins for at least 20% less power than release 1.1 (171.79 mW)
# on the same workload.
[[goal]]
figure = "power_mw"
max = 137.4
