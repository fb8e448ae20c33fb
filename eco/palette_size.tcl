source $::env(SCRIPTS_DIR)/util.tcl
set plan_file $::env(ECO_PLAN)
set results $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set eco_count 0
proc eco_name {kind} {
  incr ::eco_count
  return "eco_${kind}_$::eco_count"
}

# START
# The plan from eco/cones.py names registers, ports and the release's own cells, so this script names no
# net or instance of a particular run. Fill cells give way to the new cells and come back at the end. Incremental global routing records every
# net that the change touches.
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_before
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# PLAN
set plan [open $plan_file]
set registers {}
set readers {}
set leaves {}
set cells {}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    reader   { lappend readers [lrange $line 1 end] }
    pin      { lappend leaves [lrange $line 1 end] }
    port     { lappend leaves [list [lindex $line 1] port [lindex $line 2]] }
    constant { lappend leaves [list [lindex $line 1] constant [lindex $line 2]] }
    cell     { lappend cells [lrange $line 1 end] }
    default  { error "$plan_file: unread line '$line'" }
  }
}
close $plan
if {![llength $registers]} {
  error "$plan_file adds no register"
}

set touched {}
set new_insts {}
set nets {}

# NEW REGISTERS
# Each new register is a scan flop beside the registers that share its clock in the new netlist, on the
# clock net of the nearest of them, so the tree gains no level.
foreach entry $registers {
  lassign $entry name type data output neighbour_names
  set neighbours [lmap other $neighbour_names { instance $other }]
  set x 0
  set y 0
  foreach neighbour $neighbours {
    lassign [centre $neighbour] nx ny
    set x [expr {$x + $nx}]
    set y [expr {$y + $ny}]
  }
  set target [list [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]]
  set nearest [lindex [lsort -real -index 0 [lmap neighbour $neighbours {
    list [distance [centre $neighbour] $target] $neighbour
  }]] 0 1]

  set flop [odb::dbInst_create $block [$nearest getMaster] [escaped $name]]
  $flop setLocation {*}[lmap value $target { expr {int($value)} }]
  $flop setPlacementStatus PLACED
  foreach pin {CLK SE} {
    set net [pin_net $nearest $pin]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  set net [odb::dbNet_create $block [eco_name net]]
  [$flop findITerm QN] connect $net
  dict set nets $output $net
  lappend new_insts $flop
  puts "ECO: $name on the clock net [[pin_net $nearest CLK] getName] of [$nearest getName]"
}

# LEAVES
# Existing pins that the new logic reads. An input port is read behind its port buffer, which on the APB
# inputs is a hold cell (run e4's first attempt read the ports themselves, and sign-off found four ports
# that met logic with no buffer between).
foreach leaf $leaves {
  lassign $leaf bit kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [pin_net $buffer Y]
    }
  } elseif {$kind eq "constant"} {
    set master [$db findMaster [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set tie [odb::dbInst_create $block $master [eco_name tie]]
    set net [odb::dbNet_create $block [eco_name net]]
    [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
    $tie setPlacementStatus PLACED
    lappend new_insts $tie
  } else {
    set pin [lindex $leaf 2]
    set net [pin_net [instance [lindex $leaf 1]] $pin]
  }
  dict set nets $bit $net
  dict set touched [$net getName] 1
}

# CONE CELLS
foreach entry $cells {
  lassign $entry type pins
  foreach {pin bit} $pins {
    set master [$db findMaster $type]
    set mterm [$master findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT" && ![dict exists $nets $bit]} {
      dict set nets $bit [odb::dbNet_create $block [eco_name net]]
    }
  }
}
foreach entry $cells {
  lassign $entry type pins
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    error "no cell $type"
  }
  set inst [odb::dbInst_create $block $master [eco_name cell]]
  foreach {pin bit} $pins {
    if {![dict exists $nets $bit]} {
      error "bit $bit of the plan has no net"
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
  lappend new_insts $inst
}

# DATA INPUTS
foreach entry $registers {
  lassign $entry name type data
  [[instance $name] findITerm D] connect [dict get $nets $data]
}
set old_nets {}
foreach entry $readers {
  lassign $entry name data
  set iterm [[instance $name] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $data]
}
foreach net [dict values $nets] {
  dict set touched [$net getName] 1
}

# DEAD LOGIC
# Cells of the readers' old cones that now drive nothing go, with their nets.
set removed {}
set stack $old_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loaded} {
    continue
  }
  foreach inst $drivers {
    if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$used} {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched [$input getName] 1
      lappend stack $input
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed: $removed"

# SCAN
# The chains run from scan_in through SI and QN, with buffers and delay cells on some links. Each new flop
# goes into one of the shortest chains, so the chains stay within one flop of each other, ahead of the
# nearest flop on its own clock net where such a chain holds one, else ahead of the nearest flop. A link
# between two clock branches can see tens of ps of skew in shift (run e3: -37.4 ps into a flop of another
# branch), while the flops of one clock net see almost none.
proc scan_successor {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set links {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set iterm [scan_successor $net]] ne "NULL"} {
    lappend links $iterm
    set net [pin_net [$iterm getInst] QN]
  }
  lappend chains $links
}
puts "ECO: chain lengths before [lmap links $chains { llength $links }]"
set scan_inputs {}

foreach entry $registers {
  set flop [instance [lindex $entry 0]]
  set shortest [tcl::mathfunc::min {*}[lmap links $chains { llength $links }]]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set links [lindex $chains $index]
    if {[llength $links] != $shortest} {
      continue
    }
    set position 0
    foreach iterm $links {
      set cost [distance [centre [$iterm getInst]] [centre $flop]]
      set other_clock 1
      if {[[$iterm getInst] findITerm CLK] ne "NULL" && [pin_net [$iterm getInst] CLK] eq [pin_net $flop CLK]} {
        set other_clock 0
      }
      if {$best eq "" || $other_clock < [lindex $best 0] || ($other_clock == [lindex $best 0] && $cost < [lindex $best 1])} {
        set best [list $other_clock $cost $index $position]
      }
      incr position
    }
  }
  lassign $best other_clock cost index position
  set links [lindex $chains $index]
  set next [lindex $links $position]
  set link_net [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $link_net
  $next connect [pin_net $flop QN]
  dict set touched [$link_net getName] 1
  lappend scan_inputs [$flop findITerm SI] $next
  lset chains $index [linsert $links $position [$flop findITerm SI]]
  puts "ECO: [$flop getName] into chain $index ahead of [[$next getInst] getName], [expr {$other_clock ? "another" : "its own"}] clock net"
}
puts "ECO: chain lengths after [lmap links $chains { llength $links }]"

# PLACEMENT
# Each new cell starts at the middle of the placed cells it connects to, and the detailed placer then
# moves only the new cells, with every cell of the start locked.
proc anchor {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lappend points [centre $neighbour]
      }
    }
  }
  return $points
}

set placed $start_insts
foreach flop [lmap entry $registers { instance [lindex $entry 0] }] {
  dict set placed [$flop getName] 1
}
set waiting [lmap inst $new_insts { expr {[dict exists $placed [$inst getName]] ? [continue] : $inst} }]
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set points [anchor $inst $placed]
    if {![llength $points]} {
      lappend still $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "ECO: [llength $still] new cells connect to nothing placed"
  }
  set waiting $still
}

foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_insts [$inst getName]]
  }
}
set moved 0
foreach inst $new_insts {
  lassign [centre $inst] x y
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at ([expr {$x / double($micron)}], [expr {$y / double($micron)}])"
}

# SCAN HOLD
# Each new scan link joins two clock branches, which the flow's shift-hold stage mends with a hold cell. Shift
# is timed here at the flow's two corners on placement estimates, and a link below the stage's 5 ps margin
# gets a hold cell beside its scan input, made larger until the link meets the margin.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc legalize {start_insts} {
  foreach inst [$::block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_insts [$inst getName]]
    }
  }
}

set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cells {}
foreach iterm $scan_inputs {
  set slack [get_property [sta_pin $iterm] slack_min]
  puts "ECO: scan link into [[$iterm getInst] getName] hold [format %.1f $slack]"
  if {$slack >= 5} {
    continue
  }
  lassign [centre [$iterm getInst]] x y
  insert_buffer -buffer_cell [lindex $hold_sizes 0] -net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]] \
    -load_pins [sta_pin $iterm] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name [eco_name hold] -net_name [eco_name net]
  # insert_buffer may add a number to the names it is given, so the cell is found as the new driver.
  set cell ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set cell [$driver getInst]
    }
  }
  if {$cell eq "" || [[$cell getMaster] getName] ne [lindex $hold_sizes 0]} {
    error "ECO: no hold cell in front of [[$iterm getInst] getName]"
  }
  lappend new_insts $cell
  dict set touched [[$iterm getNet] getName] 1
  foreach input [$cell getITerms] {
    if {[$input isInputSignal]} {
      dict set touched [[$input getNet] getName] 1
    }
  }
  lappend hold_cells [list $cell $iterm]
}
legalize $start_insts
estimate_parasitics -placement
for {set round 1} {$round < [llength $hold_sizes]} {incr round} {
  set larger 0
  foreach entry $hold_cells {
    lassign $entry cell iterm
    set size [lsearch $hold_sizes [[$cell getMaster] getName]]
    if {[get_property [sta_pin $iterm] slack_min] < 5 && $size < [llength $hold_sizes] - 1} {
      $cell swapMaster [$db findMaster [lindex $hold_sizes [expr {$size + 1}]]]
      incr larger
    }
  }
  if {!$larger} {
    break
  }
  legalize $start_insts
  estimate_parasitics -placement
}
foreach entry $hold_cells {
  lassign $entry cell iterm
  puts "ECO: [$cell getName] [[$cell getMaster] getName] before [[$iterm getInst] getName], hold [format %.1f [get_property [sta_pin $iterm] slack_min]]"
}
check_placement -verbose

# HAND-OVER
# The functional mode is timed in a session of its own (eco/func_hold.tcl), since one session holds the
# constraints of one mode. Global routing records the nets changed so far, and the next session goes on
# from there.
global_route -end_incremental
write_db $results/5_2_eco_shift.odb
set out [open $results/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $results/eco_cells.txt w]
foreach inst $new_insts {
  puts $out [$inst getName]
}
close $out

# Each data and scan input that the change gave a new driver, for the functional hold check.
set out [open $results/eco_endpoints.txt w]
foreach entry $readers {
  puts $out [list [[instance [lindex $entry 0]] getName] D]
}
foreach entry $registers {
  puts $out [list [[instance [lindex $entry 0]] getName] D]
}
# The scan inputs go in the order in which the chains took them, each once. They were sorted as the
# database's object handles until run r3, whose text follows the memory addresses of the session: the order
# then differed from run e4's, the functional-hold session numbered and placed its hold cells in that order,
# and the router had a different layout to route.
set written {}
foreach iterm $scan_inputs {
  set line [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {![dict exists $written $line]} {
    dict set written $line 1
    puts $out $line
  }
}
close $out
