set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
read_db $::env(FINAL_ODB)

# GDS
file copy -force $::env(FINAL_GDS) $views/$name.gds

# ABSTRACT
# The cover obstruction on M9 would hide the supply pins, and the implant layers mean nothing to the chip, so
# the obstruction keeps only M1 to M8. M1 to M7 hold the signals and M8 the block's own straps. The chip
# places its monitor in the keep-out at the southwest corner, so M1 to M7 are obstructed around it and the
# keep-out itself stays open. The technology LEF has no overlap layer, so the outline stays a rectangle.
write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set keepout $::env(KEEPOUT_SIZE)
set around_keepout [list \
  [format "RECT 0 %.3f %.3f %.3f ;" $keepout $width $height] \
  [format "RECT %.3f 0 %.3f %.3f ;" $keepout $width $keepout]]

set source [open $views/work/abstract.lef]
set abstract [open $views/$name.lef w]
set in_obstruction 0
set keep 1
set layer ""
set opened {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7 M8}}]
  } elseif {$in_obstruction && $layer in {M1 M2 M3 M4 M5 M6 M7} && [regexp {^(\s*)RECT\s} $line -> indent]} {
    if {![regexp {^\s*RECT\s+0(\.0+)?\s+0(\.0+)?\s} $line]} {
      error "the obstruction on $layer is not the whole outline: $line"
    }
    foreach rectangle $around_keepout {
      puts $abstract "$indent$rectangle"
    }
    lappend opened $layer
    continue
  }
  if {$keep} {
    puts $abstract $line
  }
}
close $source
close $abstract
if {[lsort $opened] ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "the keep-out was opened on {$opened}, not on M1 to M7"
}

# The library lists, for the checks that read the views in OpenSTA alone
set libraries [open $views/work/libraries.tcl w]
puts $libraries [list set libraries(SS) $::env(SLOW_LIB_FILES)]
puts $libraries [list set libraries(FF) $::env(FAST_LIB_FILES)]
close $libraries

# NETLISTS
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_physical.v

# PARASITICS
# Extraction changes the database, so it comes after the other views. The kit has one set of rules, so one
# extraction serves every corner, as in sign-off. The via resistances are the ones the database carries.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$name.spef
