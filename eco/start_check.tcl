source $::env(PROJECT_DIR)/eco/wires.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# The router's rule check of the frozen layout, which sign-off passes, over the box of the new wires widened
# by 3 um. With the tile-edge markers left out (rule_check in eco/wires.tcl) it must read none there, or the
# check that eco/route_merge.tcl runs on the ECO does not agree with sign-off. The whole block at once ran
# out of memory.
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
set box [list [expr {$x1 - 3 * $micron}] [expr {$y1 - 3 * $micron}] [expr {$x2 + 3 * $micron}] [expr {$y2 + 3 * $micron}]]
set markers [rule_check $block $box $::env(RESULTS_DIR)/eco_start_drc]
set out [open $::env(RESULTS_DIR)/eco_start_check.txt w]
puts $out "box $box"
puts $out "markers [llength $markers]"
foreach marker $markers {
  puts $out $marker
}
close $out
if {[llength $markers]} {
  error "ECO: the frozen layout, which sign-off passes, reads [llength $markers] markers in the box: the rule check does not agree with sign-off"
}
