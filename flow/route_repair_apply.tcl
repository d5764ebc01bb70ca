read_db $::env(IN_DB)
set block [ord::get_db_block]

# SWAPS
set in [open [file rootname $::env(OUT_DB)]_swaps.txt]
set count 0
foreach line [split [read $in] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap list names $name $master_name, which is not in the design"
  }
  $inst swapMaster $master
  incr count
}
close $in
puts "cells swapped: $count"
write_db $::env(OUT_DB)
