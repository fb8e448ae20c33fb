set corner $::env(TREE_CORNER)
set odb_file $::env(TREE_ODB)
set out_dir $::env(TREE_DIR)

# The platform's typical libraries have no macros, which the flow adds at the other corners.
set libraries [dict get [list SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"] $corner]

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# PARASITICS
# A routed database is read with a SPEF of the same corner when one is given, else every stage is
# estimated from placement with the clock wires on M5, as the tree builder saw them.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TREE_CORNER_SPEF)] && $::env(TREE_CORNER_SPEF) ne ""} {
  read_spef $::env(TREE_CORNER_SPEF)
  set parasitics [file tail $::env(TREE_CORNER_SPEF)]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]

# TREE WALK
# From each driver of a clk tree net down to the registers. A level is one buffer, inverter or clock
# gate between the clk pin and a register's clock pin.
proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] || [string match CKINV* $master]}]
}

set root [$block findNet clk]
if {$root eq "NULL"} { error "net clk not found" }
set tree_cells {}
set sinks {}
set pending [list [list $root 0 {}]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level gates
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { continue }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[is_tree_cell $inst] && [[$pin getMTerm] getName] in {A CLK}} {
      dict set tree_cells [$inst getName] [list $master [expr {$level + 1}]]
      set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} { continue }
      set next_gates $gates
      if {[is_gate $inst]} { lappend next_gates [$inst getName] }
      lappend pending [list $next [expr {$level + 1}] $next_gates]
    } elseif {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} {
      lappend sinks [list [$inst getName] [[$pin getMTerm] getName] $master $level $gates]
    }
  }
}

# SINK ARRIVALS
# A sink's insertion delay is taken midway between its early and late arrival, which takes the 5% derates
# out. Register-bus flops behind the test clock mux are not on this net and are left out.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set gate_delay {}
dict for {name info} $tree_cells {
  lassign $info master level
  if {![string match ICG* $master]} { continue }
  set input [arrival [get_pins $name/CLK]]
  set output [arrival [get_pins $name/GCLK]]
  dict set gate_delay $name [list $input $output]
}

set rows {}
foreach sink $sinks {
  lassign $sink name pin master level gates
  set delay [arrival [get_pins $name/$pin]]
  set own 0.0
  foreach gate $gates {
    lassign [dict get $gate_delay $gate] input output
    set own [expr {$own + $output - $input}]
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "flop"}]
  lappend rows [list $name $kind $level $delay $own [llength $gates]]
}

# SUMMARY
set report [open $out_dir/clock_tree_$corner.txt w]
puts $report "# $corner, func mode, [file tail $odb_file], $parasitics, clk net only, times in ps"

set flops [lsearch -all -inline -index 1 $rows flop]
set delays [lmap row $flops {lindex $row 3}]
set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
set low [tcl::mathfunc::min {*}$delays]
set high [tcl::mathfunc::max {*}$delays]
puts $report [format "flops %d  insertion mean %.1f  min %.1f  max %.1f  spread %.1f" \
  [llength $flops] $mean $low $high [expr {$high - $low}]]
set own_values [lmap row $flops {lindex $row 4}]
set gated [lsearch -all -inline -integer -index 5 -not $flops 0]
set own_mean [expr {[tcl::mathop::+ {*}$own_values] / [llength $flops]}]
puts $report [format "flops behind a clock gate %d  gate delay mean over all flops %.1f (%.1f%% of insertion)" \
  [llength $gated] $own_mean [expr {100.0 * $own_mean / $mean}]]
foreach row [lsearch -all -inline -index 1 $rows sram] {
  lassign $row name kind level delay own
  puts $report [format "sram %-44s level %d insertion %.1f gate %.1f" $name $level $delay $own]
}

puts $report "\nlevels from the clk pin to a flop (buffers, inverters and gates)"
set histogram {}
foreach row $flops { dict incr histogram [lindex $row 2] }
foreach level [lsort -integer [dict keys $histogram]] {
  set level_rows [lsearch -all -inline -integer -index 2 $flops $level]
  set level_delays [lmap row $level_rows {lindex $row 3}]
  puts $report [format "  %2d levels  %6d flops  insertion mean %.1f" $level [dict get $histogram $level] \
    [expr {[tcl::mathop::+ {*}$level_delays] / [llength $level_delays]}]]
}

puts $report "\ntree cells by master"
set masters {}
dict for {name info} $tree_cells { dict incr masters [lindex $info 0] }
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  %-24s %6d" $master [dict get $masters $master]]
}

puts $report "\nclock gate fanout (cells on GCLK) and own delay"
set fanouts {}
set own_delays {}
dict for {name pair} $gate_delay {
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  lappend fanouts [expr {[llength [$net getITerms]] - 1}]
  lassign $pair input output
  lappend own_delays [expr {$output - $input}]
}
puts $report [format "  gates %d  fanout mean %.1f  max %d  own delay mean %.1f  max %.1f" \
  [llength $fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
  [tcl::mathfunc::max {*}$fanouts] [expr {[tcl::mathop::+ {*}$own_delays] / [llength $own_delays]}] \
  [tcl::mathfunc::max {*}$own_delays]]
close $report

# PER-SINK TABLE
set table [open $out_dir/clock_sinks_$corner.tsv w]
puts $table "instance\tkind\tlevels\tinsertion_ps\tgate_delay_ps\tgates"
foreach row $rows { puts $table [join $row "\t"] }
close $table
puts "clock tree report written to $out_dir/clock_tree_$corner.txt"
