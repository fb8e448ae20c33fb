set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]

# The kit's simple-cell libraries put timing groups on output ports, which OpenSTA skips with a warning each.
suppress_message STA 1212
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $views/$name.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# SINKS
# A sink's insertion delay is taken midway between its early and late arrival, which takes the 5% derates
# out. Clock gates are not sinks.
set delays {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set group [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set delay [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict lappend delays "$clock $group" $delay
  dict lappend delays "$clock all" $delay
}

# SUMMARY
set summary [open $views/work/clock_summary_$corner.txt w]
puts $summary "# $corner, func mode, [file tail $::env(FINAL_ODB)], insertion delay in ps"
puts $summary [format "%-6s %-6s %-6s %6s %8s %8s %8s %8s" corner clock sinks count mean min max spread]
foreach clock {clk pclk} {
  foreach group {flop sram all} {
    if {![dict exists $delays "$clock $group"]} {
      continue
    }
    set values [dict get $delays "$clock $group"]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $summary [format "%-6s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
      $corner $clock $group [llength $values] $mean $low $high [expr {$high - $low}]]
  }
}
close $summary
