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
# The router's rule check runs in the full layout over the box that the new wires reach. A marker that names
# a rerouted net is new; one between held nets alone was in the start too (the router's own check reads a few
# such markers in a layout that sign-off passes), and is counted but not judged here.
set micron [$block getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
drt::check_drc -box [list [expr {$x1 - $micron}] [expr {$y1 - $micron}] [expr {$x2 + $micron}] [expr {$y2 + $micron}]] \
  -output_file $::env(REPORTS_DIR)/eco_merge_drc.rpt
set report [open $::env(REPORTS_DIR)/eco_merge_drc.rpt]
set text [read $report]
close $report
set new_markers 0
set old_markers 0
set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*} $text]
foreach entry $entries {
  set rerouted 0
  foreach source [regexp -all -inline {net:\S+} $entry] {
    if {[dict exists $rerouted_nets [string range $source 4 end]]} {
      set rerouted 1
    }
  }
  if {$rerouted} {
    incr new_markers
  } else {
    incr old_markers
  }
}
puts "ECO: [llength $entries] markers in the full layout between ([expr {$x1 / double($micron)}], [expr {$y1 / double($micron)}]) and ([expr {$x2 / double($micron)}], [expr {$y2 / double($micron)}]): $new_markers on rerouted nets, $old_markers between held nets"
if {$new_markers} {
  error "ECO: $new_markers markers on rerouted nets, see eco_merge_drc.rpt"
}

write_db $results/5_3_fillcell.odb

# The finishing stage reads the router's constraints beside its database.
file copy -force [file dirname $::env(ECO_START_ODB)]/5_route.sdc $results/5_route.sdc
