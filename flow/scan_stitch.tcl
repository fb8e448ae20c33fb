# Scan flops are split by x into balanced columns, one chain each, west to east. A chain runs south through the
# west half of its column and back north through the east half, so it starts and ends near the scan pins on
# the north edge. SDFH drives only QN, so every link inverts.
#
# In shift the register-bus flops take clk behind the test clock mux, later than the core flops. A chain
# therefore shifts through its register-bus flops first, so that its one link between the two trees
# launches late and captures early and holds.
source $::env(PROJECT_DIR)/flow/unloaded.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The clock port or cell that a flop's clock comes from, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP_CELL)* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set core [expr {[clock_root $inst] eq "clk"}]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $core]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 900 "Only $count scan flops for $chains chains"
}

# A first synchronizer stage must feed only its second stage, so it never drives a scan output.
proc ends_on_first_stage {chain} {
  string match $::env(SYNC_FIRST_STAGE) [lindex $chain end 0]
}

set start 0
for {set index 0} {$index < $chains} {incr index} {
  set size [expr {$count / $chains + ($index < $count % $chains ? 1 : 0)}]
  set column [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  set half [expr {$size / 2}]
  set chain [concat \
    [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $column $half end]]]
  set chain [lsort -integer -index 3 $chain]
  if {[ends_on_first_stage $chain]} {
    set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
  }

  # SCAN INPUT
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach link $chain {
    set inst [$block findInst [lindex $link 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $link 0].scan]
      $output connect $net
    }
  }

  # SCAN OUTPUT
  # The port leaves its constant driver for the last flop's QN.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  remove_unloaded_drivers $tied
}
puts "Stitched $count scan flops into $chains chains"
