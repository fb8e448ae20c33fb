# Every signal pin goes where release 1.0 placed it. The pin file was written from that release's database,
# so the chip's view of the pins stays fixed from run to run. The shapes are made directly, since place_pin
# rounds a pin's length and can leave it past the die edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set pin_file [open $::env(PIN_FILE)]
set placed {}
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "$::env(PIN_FILE): unreadable line '$line'"
  }
  lassign $line name layer_name left bottom right top
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "$::env(PIN_FILE) places $name on $layer_name, and one of them is not in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set corners [lmap value [list $left $bottom $right $top] { expr {round($value * $micron)} }]
  odb::dbBox_create $bpin $layer {*}$corners
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is missing from $::env(PIN_FILE)"
  }
}
puts "Placed [dict size $placed] pins from $::env(PIN_FILE)"
