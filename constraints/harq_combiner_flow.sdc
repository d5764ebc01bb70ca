source [file join [file dirname [info script]] harq_combiner_func.sdc]

# Placement and repair leave the scan enable free, so that the shift paths are timed too
# and get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

# The scan enable changes only around capture, between shift cycles of 10 ns. Its setup gets
# the shift period (11 core cycles) and its hold stays at the launching edge. The hold shift is
# counted in the capturing clock's periods, which brings it back to that edge for the AXI
# registers as well.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold -end 10 -from [get_ports scan_en]
