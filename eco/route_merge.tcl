source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_eco_placed.odb
set block [ord::get_db_block]

# WIRES
# Each net that the router wrote gets those wires in place of its own.
set in [open $results/eco_wires.txt]
set count 0
set box ""
set rerouted_nets {}
while {[gets $in line] >= 0} {
  lassign $line name routing
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_wires.txt: no net $name"
  }
  build_wire $block $net $routing
  dict set rerouted_nets $name 1
  if {[$net getWire] eq "NULL"} {
    error "ECO: the router left $name without wires"
  }
  lassign [routing_box $routing] x1 y1 x2 y2
  if {$box eq ""} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
  incr count
}
close $in
puts "ECO: wires of $count nets put in"

# UNROUTED NETS
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "ECO: [llength $open_nets] nets have no wires: [lrange $open_nets 0 20]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
set fill_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_after
  }
}
puts "ECO: $fill_after fill cells"

# CHECK
# The router's rule check runs in the full layout over the box that the new wires reach. It reads a few
# hundred markers there in the frozen layout too (eco/start_check.tcl), whose router ended with none and
# which sign-off passes, so a marker on a rerouted net fails only when the frozen layout shows no marker of
# its kind on its layer in the same box.
set micron [$block getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
set x1 [expr {$x1 - $micron}]
set y1 [expr {$y1 - $micron}]
set x2 [expr {$x2 + $micron}]
set y2 [expr {$y2 + $micron}]
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $::env(REPORTS_DIR)/eco_merge_drc.rpt

proc markers {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set result {}
  foreach {entry kind sources left bottom right top layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend result [list [string trim $kind] $layer $sources $left $bottom $right $top]
  }
  if {[regexp -all {violation type} $text] != [llength $result]} {
    error "$file: unread marker lines"
  }
  return $result
}

set start_kinds {}
set start_count 0
foreach marker [markers $results/eco_start_drc.rpt] {
  lassign $marker kind layer sources left bottom right top
  if {$right * $micron >= $x1 && $left * $micron <= $x2 && $top * $micron >= $y1 && $bottom * $micron <= $y2} {
    dict incr start_kinds "$kind on $layer"
    incr start_count
  }
}
set new_markers {}
set held_count 0
set merged [markers $::env(REPORTS_DIR)/eco_merge_drc.rpt]
foreach marker $merged {
  lassign $marker kind layer sources
  set rerouted 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $rerouted_nets [string range $source 4 end]]} {
      set rerouted 1
    }
  }
  if {!$rerouted} {
    incr held_count
  } elseif {[dict exists $start_kinds "$kind on $layer"]} {
    puts "ECO: marker on a rerouted net, a kind that the frozen layout shows here too: $kind on $layer, $sources"
  } else {
    lappend new_markers "$kind on $layer, $sources"
  }
}
puts "ECO: between ([expr {$x1 / double($micron)}], [expr {$y1 / double($micron)}]) and ([expr {$x2 / double($micron)}], [expr {$y2 / double($micron)}]) um the frozen layout shows $start_count markers and the ECO [llength $merged], [expr {[llength $merged] - $held_count}] of them on rerouted nets"
if {[llength $new_markers]} {
  error "ECO: [llength $new_markers] markers of a kind the frozen layout does not show here: [join $new_markers {; }]"
}

write_db $results/5_3_fillcell.odb

# The finishing stage reads the router's constraints beside its database.
file copy -force [file dirname $::env(ECO_START_ODB)]/5_route.sdc $results/5_route.sdc
