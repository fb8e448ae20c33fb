source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_eco_placed.odb
set block [ord::get_db_block]

# WIRES
# Each net that the router wrote gets those wires in place of its own: first the cut-down copy's routing
# (eco_wires.txt), then each later round's (eco_wires_again_N.txt), a later round replacing an earlier one.
set round $::env(ECO_ROUND)
set wire_files [list $results/eco_wires.txt]
for {set earlier 1} {$earlier < $round} {incr earlier} {
  lappend wire_files $results/eco_wires_again_$earlier.txt
}
set rerouted_nets {}
foreach file $wire_files {
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line name routing
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "[file tail $file]: no net $name"
    }
    build_wire $block $net $routing
    dict set rerouted_nets $name $routing
    if {[$net getWire] eq "NULL"} {
      error "ECO: the router left $name without wires"
    }
    incr count
  }
  close $in
  puts "ECO: wires of $count nets put in from [file tail $file]"
}
set box ""
foreach routing [dict values $rerouted_nets] {
  lassign [routing_box $routing] x1 y1 x2 y2
  if {$box eq ""} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
}
puts "ECO: [dict size $rerouted_nets] nets rerouted"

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

# The layout with the new wires and without fill, from which a further round routes nets again.
write_db $results/5_3_eco_wired.odb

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
# The router's rule check runs in the full layout over the box that the rerouted wires reach, widened by
# 1 um, with its tile-edge markers left out (rule_check in eco/wires.tcl). The frozen layout reads no
# marker there (eco/start_check.tcl), so every marker that counts is the ECO's. Each net in such a marker,
# rerouted or held, is routed again in the next round (eco/route_nets.tcl on 5_3_eco_wired.odb), up to
# three rounds; a marker with no net in it, or one left after the third round, stops the stage.
set micron [$block getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $micron}] [expr {$y1 - $micron}] [expr {$x2 + $micron}] [expr {$y2 + $micron}]]
set markers [rule_check $block $box $::env(REPORTS_DIR)/eco_merge_drc_$round]
set again {}
foreach marker $markers {
  set names [marker_nets $marker]
  if {![llength $names]} {
    error "ECO: a marker with no net in it: $marker"
  }
  foreach name $names {
    dict set again $name 1
  }
}
set out [open $results/eco_reroute_$round.txt w]
foreach name [dict keys $again] {
  puts $out $name
}
close $out
if {[llength $markers]} {
  if {$round >= 3} {
    error "ECO: [llength $markers] markers left after round $round"
  }
  puts "ECO: round $round, [llength $markers] markers: [dict size $again] nets to route again: [dict keys $again]"
  exit
}
puts "ECO: round $round, no marker"

write_db $results/5_3_fillcell.odb

# The finishing stage reads the router's constraints beside its database.
file copy -force [file dirname $::env(ECO_START_ODB)]/5_route.sdc $results/5_route.sdc
