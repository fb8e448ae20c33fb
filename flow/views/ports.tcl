set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
source $::env(PROJECT_DIR)/flow/views/interfaces.tcl

# BOTH CORNERS
# The reference register of each port budget is the one nearest the mean clock arrival at both corners, so
# one constraints file serves the chip at SS and at FF.
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FINAL_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $views/$name.spef
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set source_file $::env(PROJECT_DIR)/constraints/$mode.sdc
read_sdc $source_file

# PORT SUMMARY
set summary [open $views/work/port_summary_$mode.txt w]
puts $summary "# $mode mode, [file tail $::env(FINAL_ODB)], worst slack in ps, constraints/$mode.sdc"
# The budgets refer to the register nearest the mean clock arrival at SS and FF together, as the hand-off
# constraints below do. Sign-off times each corner alone and takes the register nearest that corner's mean,
# so its port slack differs by the two registers' difference in arrival: in run e4 cost_ready read +17.8 ps
# here against sign-off's +15.2 ps, since u_predictor.matched[27] arrives 2.6 ps before the register that
# sign-off took at SS, u_run.beat_queue[1][17].
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $summary "# $clock budgets refer to $pin, chosen at SS and FF together"
}
puts $summary [format "%-6s %-6s %-8s %-4s %8s %8s" mode corner link side setup hold]
puts $summary [join [port_summary $mode $interfaces] \n]
close $summary

# HAND-OFF CONSTRAINTS
# The mode's file with each reference register written in by name, scan enable and test mode as the mode
# holds them, and no sourced script or environment test.
set input [open $source_file]
set constraints [read $input]
close $input

proc replace_once {pattern replacement text what} {
  if {[regsub -line $pattern $text $replacement text] != 1} {
    error "constraints/$::mode.sdc: $what does not appear exactly once"
  }
  return $text
}

set constraints [replace_once {^source /opt/signoff/sdc\.tcl\n} {} $constraints "the sourced procedures"]
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict lappend references $clock $pin
}
dict for {clock pins} $references {
  if {[llength $pins] != 1} {
    error "$clock has the reference registers {$pins}"
  }
  set assignment "^set (\\w+) \\\[at_mean_arrival $clock\\\]$"
  if {![regexp -line $assignment $constraints -> variable]} {
    error "constraints/$mode.sdc has no budget variable set by at_mean_arrival $clock"
  }
  set written "set $variable \[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]"
  set constraints [replace_once $assignment [string map {\\ \\\\ & \\&} $written] $constraints \
    "at_mean_arrival $clock"]
}

# The mode's branch of the environment test
set test {^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n((?:    .*\n)+)\} else \{\n(?:    .*\n)+\}\n}
if {[regexp -line $test $constraints -> branch]} {
  regsub -all -line {^    } $branch {} branch
  set constraints [replace_once $test [string map {\\ \\\\ & \\&} $branch] $constraints "the environment test"]
}

# Sign-off propagates the clocks once the tree is built, and the chip times the built block.
set constraints [replace_once {^(# TEST INPUTS)$} "set_propagated_clock \[all_clocks\]\n\n\\1" $constraints \
  "the test inputs section"]

foreach word {source ::env at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[string first $word $constraints] >= 0} {
    error "the hand-off constraints still hold '$word'"
  }
}
set output [open $views/${name}_$mode.sdc w]
puts $output "# Written by flow/views/ports.tcl from constraints/$mode.sdc and [file tail $::env(FINAL_ODB)]"
puts -nonewline $output $constraints
close $output
dict for {clock pins} $references {
  puts "$mode: $clock budgets refer to [lindex $pins 0]"
}
