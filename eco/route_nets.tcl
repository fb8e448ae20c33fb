source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_eco_placed.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NETS TO ROUTE
set nets_file [open $results/eco_nets.txt]
set routed_nets {}
foreach name [split [string trim [read $nets_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  dict set routed_nets $name $net
}
close $nets_file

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
# The router takes a net whose first path is FIXED as fixed and never rips it up, so the held nets, which have
# no guides here, get their wires again as FIXED and only the nets to route move.
write_def $results/eco_route_before.def
set before [def_routing $results/eco_route_before.def]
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
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_arguments

# WIRES
write_def $results/eco_route_after.def
set after [def_routing $results/eco_route_after.def]
set out [open $results/eco_wires.txt w]
set written 0
foreach name [dict keys $after] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: DEF net $name is not in the database"
  }
  if {[dict exists $routed_nets [$net getName]]} {
    puts $out [list $name [dict get $after $name]]
    incr written
  } elseif {[dict exists $held_nets [$net getName]] && [dict get $after $name] ne [lreplace [dict get $before $name] 1 1 [lreplace [lindex [dict get $before $name] 1] 0 0 FIXED]]} {
    error "ECO: the router changed the held net $name"
  }
}
close $out
if {$written != [dict size $routed_nets]} {
  error "ECO: $written of [dict size $routed_nets] nets to route are in the DEF"
}
puts "ECO: [dict size $routed_nets] nets routed"

set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "ECO: $markers routing markers left, see eco_route_drc.rpt"
}
