# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# TEST CLOCK TAP
# The test clock mux's clk input was taken off before the tree was built. In shift, the register-bus
# flops should see clk at the core's mean arrival, so the input is tapped from the clk tree buffer whose
# output arrives closest to that mean less the mux and the register-bus tree behind it. Both are read here
# from pclk, which reaches the mux's other input in func. Buffers more than 40 um away are passed over,
# since their wire would add its own delay.
set block [ord::get_db_block]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set core_mean [mean_arrival [all_registers -clock clk -clock_pins]]
set bus_mean [mean_arrival [all_registers -clock pclk -clock_pins]]
set mux_out [get_property [get_pins u_apb_clock_mux.u_mux/Y] arrival_max_rise]
set mux_delay [expr {$mux_out - [get_property [get_pins u_apb_clock_mux.u_mux/B1] arrival_max_rise]}]
set target [expr {$core_mean - ($bus_mean - $mux_out) - $mux_delay}]

set mux [$block findInst u_apb_clock_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
set units [$block getDbUnitsPerMicron]
set best ""
set best_error 1e9
set root [$block findNet $::test_clock_net]
if {$root eq "NULL"} { error "clock net $::test_clock_net not found after the tree was built" }
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} { continue }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { continue }
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    lassign [$inst getLocation] x y
    if {(abs($x - $mux_x) + abs($y - $mux_y)) / double($units) > 40} { continue }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {abs($arrival - $target) < $best_error} {
      set best $output
      set best_error [expr {abs($arrival - $target)}]
    }
  }
}
if {$best eq ""} { error "no clk tree buffer within 40 um of the test clock mux" }
[$mux findITerm A1] connect $best
puts [format "Test clock tap on %s: target %.1f ps, core mean %.1f, register-bus tree %.1f, mux %.1f, off by %.1f" \
  [$best getName] $target $core_mean [expr {$bus_mean - $mux_out}] $mux_delay $best_error]

# SRAM CLOCK GATES
# Each SRAM wrapper's ICGx1 drives the macro's clock pin over a long wire: 0.41 ns of slew at SS against
# 0.32 (run p2). They become ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if {[string match *u_sram.u_gate.u_icg [$inst getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates SRAM clock gates are ICGx4."
if {$gates != 10} { error "expected the ten SRAM clock gates, found $gates" }

# FANOUT
# A placement buffer with 98 sinks reached 0.34 ns of slew at FF after routing, against 0.32 (run p2),
# where the placement estimate had kept it under the limit. Nets are split above 64 sinks.
set_max_fanout 64 [current_design]

# REPAIR
# The platform bars its weak cells, the delay cells among them. Freed for this repair, they closed hold on
# the scan links with 8,000 cells where buffers alone took 12,700 and still left 70 ps.
unset_dont_use [get_lib_cells */HB*xp67*]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
