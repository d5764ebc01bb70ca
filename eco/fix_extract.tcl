# The routed database's parasitics with the sign-off's rules and via resistances (the flow's
# extract_routed_parasitics). The database is not written, since extraction drops the router's
# patch wires.
source flow/common.tcl
read_db $::env(DB)
extract_routed_parasitics $::env(SPEF)
