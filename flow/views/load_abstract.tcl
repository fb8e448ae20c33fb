set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# LIBRARIES AS THE CHIP READS THEM
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "$name.lef holds no macro $name"
}

# DATABASE
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(FINAL_ODB)
set block [[$reference getChip] getBlock]
set die [$block getDieArea]
set block_micron [expr {double([$block getDbUnitsPerMicron])}]
set lef_micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "Fault: $message"
}

# A box as {x0 y0 x1 y1} in microns
proc microns {box micron} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }
}

# The die edge that a box lies on, in a die from 0 0 to width height
proc edge {box width height} {
  lassign $box x0 y0 x1 y1
  set tolerance 0.001
  if {abs($x0) < $tolerance} { return west }
  if {abs($x1 - $width) < $tolerance} { return east }
  if {abs($y0) < $tolerance} { return south }
  if {abs($y1 - $height) < $tolerance} { return north }
  return none
}

# OUTLINE
set width [expr {[$die dx] / $block_micron}]
set height [expr {[$die dy] / $block_micron}]
set lef_width [expr {[$master getWidth] / $lef_micron}]
set lef_height [expr {[$master getHeight] / $lef_micron}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault "the die starts at ([$die xMin], [$die yMin]), not at the origin"
}
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  fault "the abstract is $lef_width x $lef_height um, the die $width x $height um"
}
if {[$master getType] ne "BLOCK"} {
  fault "the abstract's class is [$master getType], not BLOCK"
}

# SIGNAL PINS
set signal_pins 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    fault "pin $pin_name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $pin_name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected "[[$box getTechLayer] getName] [edge [microns $box $block_micron] $width $height]"
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found "[[$box getTechLayer] getName] [edge [microns $box $lef_micron] $lef_width $lef_height]"
    }
  }
  if {[lsort -unique $found] ne [lsort -unique $expected] || [lsearch -glob $found "* none"] >= 0} {
    fault "pin $pin_name is on {$found} in the abstract and on {$expected} in the database"
  }
}
set lef_signal_pins [llength [lsearch -all -inline -not -regexp \
  [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]]
if {$lef_signal_pins != $signal_pins} {
  fault "the abstract has $lef_signal_pins signal pins, the database $signal_pins"
}

# SUPPLY PINS
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fault "supply pin $net is missing from the abstract"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fault "supply pin $net is [$mterm getSigType], not $type"
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  set expected 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    incr expected [llength [$bpin getBoxes]]
  }
  if {[lsort -unique $layers] ne "M9" || $straps != $expected} {
    fault "supply pin $net has $straps shapes on [lsort -unique $layers], the database $expected straps on M9"
  }
  puts "$net: $straps straps on [lsort -unique $layers]"
}

# OBSTRUCTIONS
# M1 to M7 are covered over the whole outline but the keep-out, which stays open for the chip's monitor. M8
# is covered whole, and M9 stays open to the bumps.
proc covers {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} {
      return 1
    }
  }
  return 0
}

proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 1
    }
  }
  return 0
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [microns $box $lef_micron]
}
if {[dict exists $obstructions M9]} {
  fault "the abstract obstructs M9, where the supply pins are"
}
set keepout $::env(KEEPOUT_SIZE)
set opened {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {![covers $boxes 0 $keepout $lef_width $lef_height] || ![covers $boxes $keepout 0 $lef_width $keepout]} {
    fault "the abstract does not obstruct the outline around the keep-out on $layer"
  }
  if {[overlaps $boxes 0 0 $keepout $keepout]} {
    fault "the abstract obstructs the keep-out (0, 0) to ($keepout, $keepout) um on $layer"
  } else {
    lappend opened $layer
  }
}
if {![dict exists $obstructions M8] || ![covers [dict get $obstructions M8] 0 0 $lef_width $lef_height]} {
  fault "the abstract does not obstruct the whole outline on M8"
}

if {[llength $faults]} {
  error "$name.lef: [llength $faults] faults"
}
puts "Abstract: $lef_width x $lef_height um, $lef_signal_pins signal pins, keep-out open on $opened, outline obstructed around it"
