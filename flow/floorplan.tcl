source flow/common.tcl
read_stage_database
set block [ord::get_db_block]

# MEASURED AREA
# Scan flops are already in, so the core is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The outline that chip integration sees is the die, so the die takes the aspect ratio. Sizes
# snap to the placement grid (0.054 by 0.27 um), and the margin of 2.16 um keeps the core origin
# on that grid and on every routing track. Among the even row counts whose die is exactly on
# the ratio, the one nearest the target utilisation is taken.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set estimate [expr {sqrt(($cell_area + $macro_area) / $target / $aspect) / $row_height}]
set best_error ""
for {set rows [expr {2 * int($estimate / 2) - 40}]} {$rows <= $estimate + 40} {incr rows 2} {
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set sites [expr {($aspect * $die_height - 2 * $margin) / $site_width}]
  if {abs($sites - round($sites)) > 1e-6} {
    continue
  }
  set utilisation [expr {($cell_area + $macro_area) / ($rows * $row_height * round($sites) * $site_width)}]
  set error [expr {abs($utilisation - $target)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {round($sites) * $site_width}]
  }
}
if {$best_error eq ""} {
  error "no row count gives a die of ratio $aspect on the placement grid"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# REPORT
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "core               %.3f x %.3f um (%.1f um2)" [um [$core dx]] [um [$core dy]] $core_um2]
puts $report [format "die area           %.1f um2" [expr {$die_width * $die_height}]]
puts $report [format "die aspect ratio   %.4f" [expr {$die_width / $die_height}]]
puts $report [format "core aspect ratio  %.4f" [expr {double([$core dx]) / [$core dy]}]]
puts $report [format "standard cells     %.1f um2" $cell_area]
puts $report [format "macros             %.1f um2" $macro_area]
puts $report [format "utilisation        %.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_um2}]]
puts $report [format "instances          %d" [llength [$block getInsts]]]
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
