source $::env(PROJECT_DIR)/eco/wires.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# The router's rule check of the frozen layout over the box of the new wires, which eco/route_merge.tcl
# compares with the same check of the ECO. The whole block at once ran out of memory.
set box ""
set in [open $::env(RESULTS_DIR)/eco_wires.txt]
while {[gets $in line] >= 0} {
  lassign [routing_box [lindex $line 1]] x1 y1 x2 y2
  if {$box eq ""} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
}
close $in
set micron [$block getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
drt::check_drc -box [list [expr {$x1 - $micron}] [expr {$y1 - $micron}] [expr {$x2 + $micron}] [expr {$y2 + $micron}]] \
  -output_file $::env(RESULTS_DIR)/eco_start_drc.rpt
set report [open $::env(RESULTS_DIR)/eco_start_drc.rpt]
puts "ECO: [regexp -all {violation type} [read $report]] markers in the frozen layout"
close $report
