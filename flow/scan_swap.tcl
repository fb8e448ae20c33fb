# Each DFFHQN becomes the SDFH of its size and flavour, under the same name. Both have only QN, so the data
# keeps its polarity. SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

source $::env(PROJECT_DIR)/flow/unloaded.tcl

# FLIP-FLOPS
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set master [$db findMaster ${::env(SCAN_FLOP_CELL)}x${size}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $master ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Swapped $swapped flops to $::env(SCAN_FLOP_CELL)"

# CONSTANT CLOCK GATES
# A gate whose enable synthesis found always true is taken out, because the timer passes no clock through
# a clock gate with an enable tied high and would leave its registers untimed.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  remove_unloaded_drivers $enable
  incr removed
}
puts "Removed $removed clock gates with a constant enable"

# CLOCK GATES
# Every clock gate passes the clock while scan enable is high.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ne "NULL"} {
    remove_unloaded_drivers $net
  }
  incr gates
}
puts "Connected $gates clock gates to scan_en"
