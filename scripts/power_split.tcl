set odb_file $::env(SPLIT_ODB)
set activity_file $::env(SPLIT_ACTIVITY)
set out_dir $::env(SPLIT_DIR)

suppress_message STA 1212
foreach library "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" {
  read_liberty $library
}
read_db $odb_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPLIT_SPEF)] && $::env(SPLIT_SPEF) ne ""} {
  read_spef $::env(SPLIT_SPEF)
  set parasitics [file tail $::env(SPLIT_SPEF)]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
# The file holds each pin's transitions per second and duty from the workload run on this database's own
# netlist, as the sign-off power step writes it. Every driver pin takes its figures.
namespace eval so {}
source $activity_file
set period 1e-9
set annotated 0
set missing 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst_name [[$driver getInst] getName]
  set pin_name [[$driver getMTerm] getName]
  set key "[string map {\\ {}} $inst_name].$pin_name"
  if {![info exists ::so::activity($key)]} {
    incr missing
    continue
  }
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} { error "no timing pin for $key" }
  lassign $::so::activity($key) rate duty
  set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty
  incr annotated
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![info exists ::so::activity($name)]} { continue }
  lassign $::so::activity($name) rate duty
  set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty
}
puts "activity on $annotated driver pins, $missing driven nets without a figure"
if {$annotated == 0} { error "no net of $activity_file matches $odb_file" }

# CLOCK NETWORK
# The cells from the clk and pclk pins to the registers. A tree cell's switching power goes to the leaf
# class when its net reaches a register or SRAM clock pin.
set tree {}
set leaf_driver {}
set pending {}
foreach root {clk pclk} {
  set net [$block findNet $root]
  if {$net eq "NULL"} { error "clock net $root not found" }
  lappend pending $net
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { continue }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set input [[$pin getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $input in {A CLK}} {
      if {[dict exists $tree [$inst getName]]} { continue }
      dict set tree [$inst getName] 1
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} { lappend pending $next }
    } elseif {[string match *MUX* $master] || [string match *plt_clock_mux* [$inst getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend pending $next }
      dict set tree [$inst getName] 1
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { dict set leaf_driver [[$driver getInst] getName] 1 }
    }
  }
}

# INSTANCES
proc add {dictionary key value} {
  upvar $dictionary table
  if {[dict exists $table $key]} { set value [expr {[dict get $table $key] + $value}] }
  dict set table $key $value
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return "(no unit name)"
}
set scene [sta::parse_scene keys]
set classes {}
set units {}
set total 0.0
set rows {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage all
  set total [expr {$total + $all}]
  if {[string match fakeram* $master]} {
    set class macros
  } elseif {[string match ICG* $master]} {
    set class "clock gates"
  } elseif {[dict exists $tree $name]} {
    set class "tree buffers and inverters"
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    set class "flop internal"
  } elseif {[string match hold* $name] || [regexp {^HB[0-9]} $master]} {
    set class "hold cells"
  } else {
    set class logic
  }
  set leaf_share 0.0
  if {[dict exists $leaf_driver $name]} {
    set leaf_share $switching
  }
  set own [expr {$all - $leaf_share}]
  add classes $class $own
  add classes "flop clock pins and leaf wires" $leaf_share
  set unit [expr {$class in {"tree buffers and inverters" "clock gates"} ? "clock network" : [unit_of $name]}]
  add units "$unit|$class" $all
  lappend rows [list $name $master $class $internal $switching $leakage $all]
}

# REPORT
set report [open $out_dir/power_split.txt w]
puts $report "# TT, [file tail $odb_file], $parasitics, activity [file tail $activity_file], mW"
puts $report [format "total %.3f" [expr {$total * 1e3}]]
puts $report "\nby class"
foreach class [lsort [dict keys $classes]] {
  puts $report [format "  %-32s %8.3f" $class [expr {[dict get $classes $class] * 1e3}]]
}
puts $report "\nby unit and class (tree cells and gates under clock network, leaf wires with their driver)"
foreach key [lsort [dict keys $units]] {
  lassign [split $key |] unit class
  puts $report [format "  %-20s %-28s %8.3f" $unit $class [expr {[dict get $units $key] * 1e3}]]
}
close $report

set table [open $out_dir/power_instances.tsv w]
puts $table "instance\tmaster\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row $rows { puts $table [join $row "\t"] }
close $table
report_power
puts "power split written to $out_dir/power_split.txt"
