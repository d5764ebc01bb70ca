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

# POWER
[power]
workload = "test=workload"
