# Macros are found by master and taken in name order. Fakeram pins sit on M4 at the west edge in R0, so MY
# turns them east. Every position counts from the die, the core and the macros placed before it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(MACRO_CHANNEL_WIDTH)
set keepout_top [expr {$::env(KEEPOUT_SIZE) + $::env(KEEPOUT_HALO)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

# place_macro puts the fakeram pins on the M4 tracks. Rows are tried alternately above and below the wanted
# place until the macro also sits on the site grid. The result is the macro's box in microns.
proc place_on_grid {name x y orient} {
  upvar site_width site_width row_height row_height core_left core_left core_bottom core_bottom block block
  set micron [$block getDbUnitsPerMicron]
  set column [expr {ceil(($x - $core_left) / $site_width - 1e-6)}]
  set row [expr {ceil(($y - $core_bottom) / $row_height - 1e-6)}]
  set site [list [expr {round($site_width * $micron)}] [expr {round($row_height * $micron)}]]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set location [list [expr {$core_left + $column * $site_width}] [expr {$core_bottom + ($row + $step) * $row_height}]]
    [$block findInst $name] setPlacementStatus NONE
    place_macro -macro_name $name -location $location -orientation $orient
    set box [[$block findInst $name] getBBox]
    set core [$block getCoreArea]
    if {([$box xMin] - [$core xMin]) % [lindex $site 0] == 0 && ([$box yMin] - [$core yMin]) % [lindex $site 1] == 0} {
      return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($micron)}}]
    }
  }
  utl::error FLW 903 "No place for $name on both the site grid and the pin tracks"
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# CU BUFFER
# East of the ingest column and above the keep-out, pins facing each other across the channel that holds the
# buffer's multiplexers
lassign [macros_of $block fakeram_256x128] buffer_west buffer_east
lassign [macro_size $block $buffer_west] buffer_width
set buffer_x [expr {$core_left + $::env(INGEST_COLUMN_WIDTH) + $halo}]
set buffer_y [expr {$keepout_top + $halo}]
set west_box [place_on_grid $buffer_west $buffer_x $buffer_y MY]
set east_box [place_on_grid $buffer_east [expr {[lindex $west_box 2] + $channel}] [lindex $west_box 1] R0]

# HISTOGRAM
# Two columns of two banks beside the CU buffer, halos apart, all pins east towards the array. The channel between the
# columns keeps a row long enough for taps.
set banks [macros_of $block fakeram7_256x34]
lassign [macro_size $block [lindex $banks 0]] bank_width bank_height
set histogram_channel [expr {14 + 2 * $halo}]
set histogram_y [expr {($die_height - 2 * $bank_height - 2 * $halo) / 2}]
set histogram_x [expr {[lindex $east_box 2] + 2 * $halo}]
foreach {lower upper} $banks {
  set lower_box [place_on_grid $lower $histogram_x $histogram_y MY]
  set upper_box [place_on_grid $upper $histogram_x [expr {[lindex $lower_box 3] + 2 * $halo}] MY]
  set histogram_x [expr {[lindex $upper_box 2] + $histogram_channel}]
}
set array_left [expr {[lindex $upper_box 2] + 2 * $halo}]

# INDEX MAP
# A column of two east of the array, halos apart, pins west, leaving the run unit and the ec_ registers against the east edge
lassign [macros_of $block fakeram7_256x32] map_lower map_upper
lassign [macro_size $block $map_lower] map_width map_height
set map_x [expr {$core_right - $::env(RUN_COLUMN_WIDTH) - $map_width}]
set map_y [expr {($die_height - 2 * $map_height - 2 * $halo) / 2}]
set lower_box [place_on_grid $map_lower $map_x $map_y R0]
place_on_grid $map_upper $map_x [expr {[lindex $lower_box 3] + 2 * $halo}] R0

# PREDICTOR
# North of the array against the core's top edge, pins facing each other across a channel
lassign [macros_of $block fakeram7_64x28] predictor_west predictor_east
lassign [macro_size $block $predictor_west] predictor_width predictor_height
set array_middle [expr {($array_left + [lindex $lower_box 0] - 2 * $halo) / 2}]
set predictor_y [expr {$core_top - $halo - $predictor_height}]
set west_box [place_on_grid $predictor_west [expr {$array_middle - $channel / 2.0 - $predictor_width}] $predictor_y MY]
place_on_grid $predictor_east [expr {[lindex $west_box 2] + $channel}] [lindex $west_box 1] R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
