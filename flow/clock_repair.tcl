# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# TEST CLOCK PATH
# The tree builder balanced the test clock mux's clk input against the core's leaves with a chain of delay
# buffers. In func the mux passes pclk, so the chain clocks nothing there; in shift it clocked the
# register-bus flops about 0.56 ns after the core and gave 109 hold misses on the scan paths into them
# (run p2). The chain is taken out.
set block [ord::get_db_block]
set mux_pin [$block findITerm {u_apb_clock_mux.u_mux/A1}]
if {$mux_pin eq "NULL"} { error "test clock mux pin u_apb_clock_mux.u_mux/A1 not found" }
set removed 0
while 1 {
  set net [$mux_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { break }
  set inst [$driver getInst]
  if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} { break }
  set upstream [[$inst findITerm A] getNet]
  $mux_pin disconnect
  $mux_pin connect $upstream
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "Removed $removed delay buffers ahead of the test clock mux."
if {$removed == 0} { error "no delay buffer found ahead of the test clock mux" }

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
# The buffer insertion below needs parasitics that include these edits.
estimate_parasitics -placement

# SPREAD LEAF CLOCK NETS
# Four leaf nets of gated branches, whose sinks the tree builder left up to 136 um apart, reached 110 ps of
# clock slew at TT against 60 (run p2, the same tree as this stage builds). A BUFx8 driver becomes a
# BUFx12, and a sink more than 35 um from the driver joins a group of sinks within 20 um of each other,
# driven by a BUFx12 at the group's centre. The stage stops if a named net is missing.
set spread_nets {clknet_2_3__leaf__064154_ clknet_2_2__leaf__064154_ clknet_1_1__leaf__064155_ clknet_4_2_0__064341_}
set far_um 35.0
set group_um 20.0
set leaf_buffers 0
set strong_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach name $spread_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock net $name not found" }
  set dinst [[$net getFirstOutput] getInst]
  if {[[$dinst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} { $dinst swapMaster $strong_buffer }
  lassign [$dinst getLocation] dx dy
  set far {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} { continue }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    if {hypot($x - $dx, $y - $dy) / 1000.0 > $far_um} { lappend far [list $pin $x $y] }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink pin x y
      if {hypot($x - $sx, $y - $sy) / 1000.0 <= $group_um} { lappend group $sink } else { lappend rest $sink }
    }
    set far $rest
    set cx 0
    set cy 0
    set pins {}
    foreach sink $group {
      lassign $sink pin x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins $pin
    }
    set n [llength $group]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$cx / $n / 1000.0}] [expr {$cy / $n / 1000.0}]] \
      -buffer_name leafbuf_$leaf_buffers -net_name leafnet_$leaf_buffers
    # The tool may number the names that it is given, so the new driver is found through a sink's net.
    set new_driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {$new_driver eq $dinst} { error "no buffer was put beside $n sinks of $name" }
    puts "[$new_driver getName] drives $n sinks of $name."
    incr leaf_buffers
  }
}

# FANOUT
# A placement buffer with 98 sinks reached 0.34 ns of slew at FF after routing, against 0.32 (run p2),
# where the placement estimate had kept it under the limit. Nets are split above 64 sinks.
set_max_fanout 64 [current_design]

# REPAIR
# The platform bars its weak cells, the delay cells among them. Freed for this repair, they closed hold on
# the scan links with 8,000 cells where buffers alone took 12,700 and still left 70 ps.
unset_dont_use [get_lib_cells */HB*xp67*]
estimate_parasitics -placement
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
