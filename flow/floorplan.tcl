# MONITOR KEEP-OUT
# The monitor's keep-out and its halo become a hard placement blockage and an obstruction on every signal layer,
# and the rows lose their part inside it, so neither cells nor rails nor straps enter it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set reach [expr {round(($::env(KEEPOUT_SIZE) + $::env(KEEPOUT_HALO)) * $micron)}]
set left [$die xMin]
set bottom [$die yMin]
set right [expr {$left + $reach}]
set top [expr {$bottom + $reach}]

odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# ROWS BESIDE THE KEEP-OUT
# A row that starts on the keep-out's top edge is cut as well, because its lower rail straddles that edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $top || [$box xMin] >= $right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set skipped [expr {($right - $origin_x + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $skipped * $site_width}] $origin_y \
    $orient $direction $sites $spacing
}

# SCAN FLOPS
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
