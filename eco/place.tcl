source flow/common.tcl
read_stage_database
set block [ord::get_db_block]
set start [clock seconds]

proc read_names {path} {
  set in [open $path]
  set names [split [string trim [read $in]] \n]
  close $in
  return $names
}

set new_cells {}
foreach name [read_names $::env(ECO_CELLS)] {
  lappend new_cells [$block findInst $name]
  set is_new($name) 1
}

# FILLERS
remove_fillers

# SEED PLACES
# A new gate starts at the mean of the placed pins on its nets. Gates that only touch other new
# gates wait for a later round, and two more rounds let each gate settle between its neighbours.
proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gates {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend gates $inst
  }
}
set waiting $gates
while {[llength $waiting]} {
  set still {}
  set places {}
  foreach inst $waiting {
    set mean [neighbour_mean $inst]
    if {$mean eq ""} {
      lappend still $inst
    } else {
      lappend places $inst $mean
    }
  }
  if {![llength $places]} {
    error "[llength $still] new cells connect to nothing placed"
  }
  foreach {inst mean} $places {
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
for {set round 0} {$round < 2} {incr round} {
  foreach inst $gates {
    $inst setLocation {*}[neighbour_mean $inst]
  }
}

set seeds {}
foreach inst $new_cells {
  lappend seeds [$inst getLocation]
}

# SPREADING
# The weighting logic of all four columns lands beside the RA registers, where the frozen cells
# already fill most of the rows. Packed at their seeds, the new cells left the router thousands
# of shorts there, so each one moves to the nearest bin of the core that still has room below
# the fill limit, counting the frozen cells and macros in it.
set bin_size [expr {round($::env(ECO_BIN_UM) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set columns [expr {[$core dx] / $bin_size + 1}]
set rows [expr {[$core dy] / $bin_size + 1}]
set capacity [expr {$::env(ECO_BIN_FILL) * $bin_size * double($bin_size)}]
proc bin_of {x y} {
  global core bin_size columns rows
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_size))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin_size))}]
  return [list $column $row]
}
# The nearest bin to a point that has room for an area, as {column row centre_x centre_y}, or
# nothing when no bin has room.
proc nearest_bin {x y area} {
  global columns rows used capacity core bin_size
  lassign [bin_of $x $y] home_column home_row
  for {set reach 0} {$reach < max($columns, $rows)} {incr reach} {
    set nearest {}
    for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
      for {set row [expr {$home_row - $reach}]} {$row <= $home_row + $reach} {incr row} {
        if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows ||
            max(abs($column - $home_column), abs($row - $home_row)) != $reach ||
            $used($column,$row) + $area > $capacity} {
          continue
        }
        set centre_x [expr {[$core xMin] + $column * $bin_size + $bin_size / 2}]
        set centre_y [expr {[$core yMin] + $row * $bin_size + $bin_size / 2}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $column $row $centre_x $centre_y]
        }
      }
    }
    if {$nearest ne ""} {
      return [lrange $nearest 1 end]
    }
  }
  return {}
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set used($column,$row) 0.0
  }
}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  lassign [bin_of [$box xMin] [$box yMin]] first_column first_row
  lassign [bin_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set left [expr {max([$box xMin], [$core xMin] + $column * $bin_size)}]
      set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_size)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $row * $bin_size)}]
      set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin_size)}]
      set used($column,$row) [expr {$used($column,$row) + ($right - $left) * double($top - $bottom)}]
    }
  }
}
set spread 0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [bin_of $x $y] home_column home_row
  set best [nearest_bin $x $y $area]
  if {$best eq ""} {
    error "no bin has room for [$inst getName]"
  }
  lassign $best column row centre_x centre_y
  set used($column,$row) [expr {$used($column,$row) + $area}]
  if {$column != $home_column || $row != $home_row} {
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    incr spread
  }
}

# RELAXATION
# Each cell went to the nearest bin with room on its own, so the cells of one cone could land on
# both sides of a full stretch of rows and a path cross it several times: on the database of
# 248c12a the worst weighted LLR went back and forth four times over 35 um between two groups of
# bins and missed setup by 350 ps once routed. In each round, every new cell is taken out of its
# bin and put back at the mean of its nets' centres, or in the nearest bin with room to it, so
# that a cone gathers where its neighbours now are.
proc net_centre_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set box [$neighbour getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
    if {$pins} {
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr nets
    }
  }
  if {!$nets} {
    return {}
  }
  return [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
}
set moves {}
for {set round 0} {$round < $::env(ECO_RELAX_ROUNDS)} {incr round} {
  set moved 0
  foreach inst $new_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set mean [net_centre_mean $inst]
    if {$mean eq ""} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set box [$inst getBBox]
    lassign [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      old_column old_row
    set used($old_column,$old_row) [expr {$used($old_column,$old_row) - $area}]
    lassign $mean x y
    set best [nearest_bin $x $y $area]
    if {$best eq ""} {
      error "no bin has room for [$inst getName]"
    }
    lassign $best column row centre_x centre_y
    lassign [bin_of $x $y] home_column home_row
    if {$column == $home_column && $row == $home_row} {
      set centre_x $x
      set centre_y $y
    }
    set used($column,$row) [expr {$used($column,$row) + $area}]
    set new_x [expr {$centre_x - [$master getWidth] / 2}]
    set new_y [expr {$centre_y - [$master getHeight] / 2}]
    $inst setLocation $new_x $new_y
    if {abs($new_x - $old_x) + abs($new_y - $old_y) > $bin_size / 2} {
      incr moved
    }
  }
  lappend moves $moved
}

# LEGALISATION
# Every cell of the frozen block is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPORT
set displacement 0.0
set largest 0.0
foreach inst $new_cells seed $seeds {
  lassign $seed x y
  lassign [$inst getLocation] new_x new_y
  set distance [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  set displacement [expr {$displacement + $distance}]
  set largest [expr {max($largest, $distance)}]
}
set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report "new cells placed   [llength $new_cells]"
puts $report "cells locked       [llength $locked]"
puts $report "cells spread       $spread to bins below [expr {round(100 * $::env(ECO_BIN_FILL))}] % fill"
puts $report [format "distance to seed   %.1f um mean, %.1f um largest" \
  [expr {$displacement / [llength $new_cells]}] $largest]
puts $report "relaxation         [llength $moves] rounds, cells moved by over half a bin: $moves"
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
