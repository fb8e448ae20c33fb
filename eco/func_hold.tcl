source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
set results $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_2_eco_shift.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return $lines
}

set touched {}
foreach name [read_lines $results/eco_touched.txt] {
  dict set touched $name 1
}
set new_insts [lmap name [read_lines $results/eco_cells.txt] { $block findInst $name }]
set endpoints {}
foreach line [read_lines $results/eco_endpoints.txt] {
  lassign $line inst pin
  set iterm [[$block findInst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst/$pin"
  }
  lappend endpoints $iterm
}

# FUNCTIONAL HOLD
# The new read multiplexer of apb_rdata[22:17] has none of the hold cells that the flow gave the old one,
# and the APB inputs arrive with no minimum delay against 100 ps of pclk uncertainty. Run e4's first
# attempt read -74.5 ps there at FF after routing, and -8.7 ps on a new scan link, which the shift session
# had mended for shift only. Each new endpoint below the margin gets a hold cell in front of it, made larger,
# and then more of them in series, until it meets the margin. The margin is 25 ps, since routed wires read
# up to 19.7 ps less than these placement estimates on the new scan links of that attempt (7 to 8 ps on
# most of them).
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}
proc legalize {existing} {
  foreach inst [$::block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus [dict get $existing [$inst getName]]
    }
  }
}

set margin 25
set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_count 0
set hold_cells {}
foreach iterm $endpoints {
  puts "ECO: func hold into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f [get_property [sta_pin $iterm] slack_min]]"
}
for {set round 1} {$round <= 12} {incr round} {
  set changed 0
  foreach iterm $endpoints {
    if {[get_property [sta_pin $iterm] slack_min] >= $margin} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set size [lsearch $hold_sizes [[$driver getMaster] getName]]
    if {[dict exists $hold_cells [$driver getName]] && $size < [llength $hold_sizes] - 1} {
      $driver swapMaster [$db findMaster [lindex $hold_sizes [expr {$size + 1}]]]
    } else {
      set box [[$iterm getInst] getBBox]
      incr hold_count
      insert_buffer -buffer_cell [lindex $hold_sizes 0] -net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]] \
        -load_pins [sta_pin $iterm] -location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
        -buffer_name eco_func_hold_$hold_count -net_name eco_func_net_$hold_count
      set cell ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set cell [$other getInst]
        }
      }
      if {$cell eq "" || [[$cell getMaster] getName] ne [lindex $hold_sizes 0]} {
        error "ECO: no hold cell in front of [[$iterm getInst] getName]"
      }
      dict set hold_cells [$cell getName] 1
      lappend new_insts $cell
      foreach pin [$cell getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
          dict set touched [[$pin getNet] getName] 1
        }
      }
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  legalize $existing
  estimate_parasitics -placement
}
set short 0
foreach iterm $endpoints {
  set slack [get_property [sta_pin $iterm] slack_min]
  puts "ECO: func hold into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $slack] after"
  if {$slack < $margin} {
    incr short
  }
}
puts "ECO: [dict size $hold_cells] hold cells for the functional mode, $short endpoints below the $margin ps margin"
check_placement -verbose

# NEIGHBOURS
set near [nets_near_cells $block $new_insts [expr {$micron / 10}] {M1 M2}]
foreach net $near {
  dict set touched [$net getName] 1
}
puts "ECO: [llength $near] routed nets pass within 0.1 um of a new cell on M1 or M2 and are routed again"

# ROUTING
# Only the touched nets lose their wires, and the router finds their pins again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The held nets keep their guides, which the router on the cut-down copy uses for a held net that it has to
# route again. The full layout is never routed from this database.
puts "ECO: $rerouted nets to route"

# The detailed router runs on a cut-down copy (eco/route_nets.tcl), and eco/route_merge.tcl puts its wires
# into this database.
write_db $results/5_2_eco_placed.odb
set out [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
