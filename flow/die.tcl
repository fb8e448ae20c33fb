# STARTING AREA
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
odb::dbDoubleProperty_create $block start_area_um2 $start_area
puts "Starting cell and macro area [format %.1f $start_area] um2"

# DIE
# Once the outline is frozen, DIE_AREA and CORE_AREA come from the configuration and win.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set ratio $::env(FLOORPLAN_ASPECT_RATIO)
  set margin $::env(CORE_MARGIN)
  set core_area [expr {$start_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

  # The core is the die less the margin on every side: (ratio * h - 2 m) (h - 2 m) = core area.
  set linear [expr {2.0 * $margin * ($ratio + 1)}]
  set constant [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]

  # Two rows in y and ten sites in x
  set step 0.54
  set height [expr {round($height / $step) * $step}]
  set width [expr {round($ratio * $height / $step) * $step}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
}
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
