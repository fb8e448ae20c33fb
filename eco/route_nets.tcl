source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
set results $::env(RESULTS_DIR)

# ROUND
# Round 0 routes the changed nets on the database of the hold session. A later round N routes again the nets
# of the markers that eco/route_merge.tcl found in the full layout (eco_reroute_N.txt), on the full layout
# that it wrote with the new wires (5_3_eco_wired.odb), and writes eco_wires_again_N.txt.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
if {$round == 0} {
  read_db $results/5_2_eco_placed.odb
  set nets_path $results/eco_nets.txt
  set suffix ""
} else {
  read_db $results/5_3_eco_wired.odb
  set nets_path $results/eco_reroute_$round.txt
  set suffix _again_$round
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NETS TO ROUTE
set nets_file [open $nets_path]
set routed_nets {}
foreach name [split [string trim [read $nets_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  dict set routed_nets $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    error "ECO: net $name has no guides to route it by"
  }
}
close $nets_file
if {![dict size $routed_nets]} {
  error "ECO: no nets to route in $nets_path"
}

# REGION
# The detailed router sweeps the whole block in its first passes, however few nets it routes, and took about
# an hour a pass on the full layout. It therefore runs on a copy cut down to the region around the nets to
# route: the guides and pins of those nets, widened by a margin, on a grid of 2 um squares.
set margin [expr {3 * $micron}]
set square [expr {2 * $micron}]
set region {}
proc mark {box} {
  upvar region region square square margin margin
  set x1 [expr {([$box xMin] - $margin) / $square}]
  set y1 [expr {([$box yMin] - $margin) / $square}]
  set x2 [expr {([$box xMax] + $margin) / $square}]
  set y2 [expr {([$box yMax] + $margin) / $square}]
  for {set x $x1} {$x <= $x2} {incr x} {
    for {set y $y1} {$y <= $y2} {incr y} {
      dict set region $x,$y 1
    }
  }
}

proc inside {x1 y1 x2 y2} {
  upvar region region square square
  for {set x [expr {$x1 / $square}]} {$x <= $x2 / $square} {incr x} {
    for {set y [expr {$y1 / $square}]} {$y <= $y2 / $square} {incr y} {
      if {[dict exists $region $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

foreach net [dict values $routed_nets] {
  foreach guide [$net getGuides] {
    mark [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    mark [[$iterm getInst] getBBox]
  }
}
puts "ECO: [dict size $routed_nets] nets to route, region of [dict size $region] squares"

# CUT
# A routed net that passes through the region stays, with every cell on it, so that the router may move its
# wires; it is then written back too. Other signal nets go, and then every cell that is neither in the region
# nor on a kept net.
set held_nets {}
set kept_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed_nets $name]} {
    set keep 1
  } else {
    set box [wire_box $net]
    set keep [expr {[llength $box] && [inside {*}$box]}]
    if {$keep} {
      dict set held_nets $name 1
    }
  }
  if {$keep} {
    foreach iterm [$net getITerms] {
      dict set kept_insts [[$iterm getInst] getName] 1
    }
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_nets $name] && ![dict exists $held_nets $name]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set removed_insts 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $kept_insts [$inst getName]] && ![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed_insts
  }
}
puts "ECO: kept [dict size $held_nets] routed nets and [llength [$block getInsts]] cells; removed $removed_nets nets and $removed_insts cells"

# HELD WIRES
# The router takes a net whose first path is FIXED as fixed and never rips it up, so the held nets get their
# wires again as FIXED and only the nets to route move.
write_def $results/eco_route_before$suffix.def
set before [def_routing $results/eco_route_before$suffix.def]
foreach name [dict keys $before] {
  set net [$block findNet $name]
  if {![dict exists $held_nets [$net getName]]} {
    continue
  }
  lassign [dict get $before $name] rule tokens
  if {[lindex $tokens 0] ne "ROUTED"} {
    error "ECO: held net $name is not ROUTED"
  }
  build_wire $block $net [list $rule [lreplace $tokens 0 0 FIXED]]
}

# ROUTE
# The router passes spacing to FIXED wires that sign-off does not: run e4's first attempt left a corner
# spacing miss on M4 between a new wire and a held one. After each routing the held wires are made ROUTED
# again and the router's rule check runs over the region, its tile-edge markers left out (rule_check in
# eco/wires.tcl). Every net in a marker with a routed net, held or routed, then loses its wires and is
# routed again from its guides, up to three times.
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set xs [lmap key [dict keys $region] { lindex [split $key ,] 0 }]
set ys [lmap key [dict keys $region] { lindex [split $key ,] 1 }]
set region_box [list [expr {[tcl::mathfunc::min {*}$xs] * $square}] [expr {[tcl::mathfunc::min {*}$ys] * $square}] \
  [expr {([tcl::mathfunc::max {*}$xs] + 1) * $square}] [expr {([tcl::mathfunc::max {*}$ys] + 1) * $square}]]

proc held_type {block held_nets before type} {
  foreach name [dict keys $before] {
    set net [$block findNet $name]
    if {![dict exists $held_nets [$net getName]]} {
      continue
    }
    lassign [dict get $before $name] rule tokens
    build_wire $block $net [list $rule [lreplace $tokens 0 0 $type]]
  }
}

for {set pass 1} {1} {incr pass} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc$suffix.rpt -verbose 1 {*}$route_arguments
  held_type $block $held_nets $before ROUTED
  set again {}
  foreach marker [rule_check $block $region_box $::env(REPORTS_DIR)/eco_route_check${suffix}_$pass] {
    set names [marker_nets $marker]
    if {[llength [lmap name $names { expr {[dict exists $routed_nets $name] ? 1 : [continue]} }]]} {
      foreach name $names {
        dict set again $name 1
      }
    }
  }
  puts "ECO: routing pass $pass, [dict size $again] nets in a marker with a routed net: [dict keys $again]"
  if {![dict size $again]} {
    break
  }
  if {$pass == 3} {
    error "ECO: markers with routed nets left after three passes: [dict keys $again]"
  }
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    dict unset held_nets $name
    dict set routed_nets $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
      error "ECO: net $name has no guides to route it by"
    }
  }
  held_type $block $held_nets $before FIXED
}

# WIRES
write_def $results/eco_route_after$suffix.def
set after [def_routing $results/eco_route_after$suffix.def]
set out [open $results/eco_wires$suffix.txt w]
set written 0
foreach name [dict keys $after] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: DEF net $name is not in the database"
  }
  if {[dict exists $routed_nets [$net getName]]} {
    puts $out [list $name [dict get $after $name]]
    incr written
  } elseif {[dict exists $held_nets [$net getName]] && [dict get $after $name] ne [dict get $before $name]} {
    error "ECO: the router changed the held net $name"
  }
}
close $out
if {$written != [dict size $routed_nets]} {
  error "ECO: $written of [dict size $routed_nets] nets to route are in the DEF"
}
puts "ECO: [dict size $routed_nets] nets routed"

set report [open $::env(REPORTS_DIR)/eco_route_drc$suffix.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "ECO: $markers routing markers left, see eco_route_drc$suffix.rpt"
}
