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
# The outline was fixed at RTL freeze and stays, whatever the cells measure now. The outline that
# chip integration sees is the die, so the die holds the aspect ratio. Sizes snap to the placement
# grid (0.054 by 0.27 um), and the margin of 2.16 um keeps the core origin on that grid and on every
# routing track.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set margin $::env(CORE_MARGIN)
set core_width [expr {$::env(CORE_SITES) * [um [$site getWidth]]}]
set core_height [expr {$::env(CORE_ROWS) * [um [$site getHeight]]}]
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
