# Wires pass between sessions as the routing of the NETS section of a DEF, which names every layer and via, and
# are built again as the DEF reader builds them: one path for each NEW.

proc def_routing {def_file} {
  set in [open $def_file]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "$def_file has no NETS section"
  }
  set routing {}
  foreach entry [lrange [split [string range $text $start $end] ";"] 0 end-1] {
    set tokens [regexp -all -inline {\S+} $entry]
    set first [lsearch -exact $tokens "-"]
    if {$first < 0} {
      continue
    }
    set name [lindex $tokens [expr {$first + 1}]]
    set rule ""
    set wires {}
    set inside 0
    for {set index [expr {$first + 2}]} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "+"} {
        set keyword [lindex $tokens [incr index]]
        set inside [expr {$keyword in {ROUTED FIXED COVER NOSHIELD}}]
        if {$keyword eq "NONDEFAULTRULE"} {
          set rule [lindex $tokens [incr index]]
        } elseif {$inside} {
          lappend wires $keyword
        }
      } elseif {$inside} {
        lappend wires $token
      }
    }
    dict set routing $name [list $rule $wires]
  }
  return $routing
}

proc build_wire {block net routing} {
  lassign $routing rule tokens
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $tokens]} {
    return
  }
  set tech [[$block getDataBase] getTech]
  set layer_rule ""
  if {$rule ne ""} {
    set layer_rule [$block findNonDefaultRule $rule]
    if {$layer_rule eq "NULL"} {
      error "[$net getName]: no non-default rule $rule"
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set type ROUTED
  set x ""
  set y ""
  set count [llength $tokens]
  set index 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
      if {$token ne "NEW"} {
        set type $token
      }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer [lindex $tokens $index]"
      }
      incr index
      set path_rule $layer_rule
      if {[lindex $tokens $index] eq "TAPER"} {
        set path_rule ""
        incr index
      } elseif {[lindex $tokens $index] eq "TAPERRULE"} {
        set path_rule [$block findNonDefaultRule [lindex $tokens [expr {$index + 1}]]]
        incr index 2
      }
      if {$path_rule ne ""} {
        $encoder newPath $layer $type [$path_rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
    } elseif {$token eq "("} {
      set close [lsearch -exact -start $index $tokens ")"]
      set values [lrange $tokens $index [expr {$close - 1}]]
      set index [expr {$close + 1}]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
    } elseif {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      set index [expr {$index + 6}]
      $encoder addRect {*}$values
    } elseif {$token in {TAPER TAPERRULE STYLE MASK VIRTUAL}} {
      error "[$net getName]: DEF routing keyword $token is not read"
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "[$net getName]: no via $token"
        }
        $encoder addVia $via
      }
    }
  }
  $encoder end
}

proc routing_box {routing} {
  set box {}
  set tokens [lindex $routing 1]
  set x ""
  set y ""
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    if {[lindex $tokens $index] ne "(" || [lindex $tokens [expr {$index - 1}]] eq "RECT"} {
      continue
    }
    if {[lindex $tokens [expr {$index + 1}]] ne "*"} {
      set x [lindex $tokens [expr {$index + 1}]]
    }
    if {[lindex $tokens [expr {$index + 2}]] ne "*"} {
      set y [lindex $tokens [expr {$index + 2}]]
    }
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  return $box
}

# The box of a routed net's wire points, from the database.
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  return $box
}

# Routed signal nets with a wire on the given layers within the distance of any of the cells. New cells in
# free sites can sit against wires that the router drew when the sites held fill, so those nets are routed
# again with the new ones.
proc nets_near_cells {block cells distance layers} {
  # The cells' widened boxes are listed by the 2 um squares they touch, so each wire shape is compared only
  # with the boxes in its own squares.
  set square [expr {2 * [$block getDbUnitsPerMicron]}]
  set squares {}
  foreach inst $cells {
    set box [$inst getBBox]
    set widened [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
      [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
    lassign $widened x1 y1 x2 y2
    for {set x [expr {$x1 / $square}]} {$x <= $x2 / $square} {incr x} {
      for {set y [expr {$y1 / $square}]} {$y <= $y2 / $square} {incr y} {
        dict lappend squares $x,$y $widened
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set near 0
    while {!$near && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set shapes {}
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        set from [expr {$last eq "" ? $point : $last}]
        lappend shapes [list $layer {*}$from {*}$point]
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$last ne ""} {
          lappend shapes [list $bottom {*}$last {*}$last] [list $top {*}$last {*}$last]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      foreach shape $shapes {
        lassign $shape shape_layer ax ay bx by
        if {$shape_layer ni $layers} {
          continue
        }
        set sx1 [expr {min($ax, $bx)}]
        set sx2 [expr {max($ax, $bx)}]
        set sy1 [expr {min($ay, $by)}]
        set sy2 [expr {max($ay, $by)}]
        for {set x [expr {$sx1 / $square}]} {!$near && $x <= $sx2 / $square} {incr x} {
          for {set y [expr {$sy1 / $square}]} {!$near && $y <= $sy2 / $square} {incr y} {
            if {![dict exists $squares $x,$y]} {
              continue
            }
            foreach box [dict get $squares $x,$y] {
              lassign $box x1 y1 x2 y2
              if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# THE ROUTER'S RULE CHECK, WITHOUT ITS TILE-EDGE MARKERS
# drt::check_drc checks the layout in tiles of 7 x 7 gcells and reports false markers at the tiles' edges,
# which sign-off leaves out. All 363 markers that it read in the frozen layout over the box of run r3's new
# wires, a layout that sign-off passes, lay within 42 nm of a tile edge; the one marker that sign-off failed
# in r3 lay 426 nm from the nearest. The check therefore runs twice, the second time with the gcell grid
# moved by half a tile (about 2 um), and a marker counts where a run reports it more than 0.1 um from that
# run's own tile edges. A marker near an edge of one tiling lies about 2 um from the edges of the other, so a
# real marker is counted by at least one of the two runs. The grid is put back afterwards and compared.
# Each run checks the box in pieces of at most 12 x 12 tiles: the check keeps every tile's worker until the
# whole box is done, and over run e5's box of about 140 x 80 um in one piece it took 33 GB and was killed
# beside another routing session, while a 40 x 40 um piece took 8.6 GB in 25 s.

proc tile_edge_distance {lo hi origin tile} {
  set k [expr {round((($lo + $hi) / 2.0 - $origin) / $tile)}]
  set best ""
  foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    set edge [expr {$origin + $j * $tile}]
    if {$lo <= $edge && $edge <= $hi} {
      return 0
    }
    set d [expr {min(abs($lo - $edge), abs($hi - $edge))}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Markers of a check_drc report as {kind layer sources x1 y1 x2 y2}, the box in database units. A marker
# line that the pattern does not read stops the run.
proc read_markers {file micron} {
  set report [open $file]
  set text [read $report]
  close $report
  set result {}
  foreach {entry kind sources left bottom right top layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend result [list [string trim $kind] $layer [string trim $sources] \
      [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
      [expr {round($right * $micron)}] [expr {round($top * $micron)}]]
  }
  if {[regexp -all {violation type} $text] != [llength $result]} {
    error "$file: unread marker lines"
  }
  return $result
}

# The net names of a marker's sources.
proc marker_nets {marker} {
  return [lmap source [regexp -all -inline {net:\S+} [lindex $marker 2]] { string range $source 4 end }]
}

# Runs the check over box (database units) in both tilings, writes each piece's report as
# STEM_RUN_PIECE.rpt, and returns the markers that count.
proc rule_check {block box stem} {
  set micron [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    if {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] != $step_x} {
      error "rule_check: the gcell grid is not uniform in x"
    }
  }
  for {set i 1} {$i < [llength $ys]} {incr i} {
    if {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] != $step_y} {
      error "rule_check: the gcell grid is not uniform in y"
    }
  }
  set tile_x [expr {7 * $step_x}]
  set tile_y [expr {7 * $step_y}]
  set die [$block getDieArea]
  lassign $box bx1 by1 bx2 by2
  if {$bx1 < [lindex $xs 0] + $tile_x || $by1 < [lindex $ys 0] + $tile_y} {
    error "rule_check: the box starts within a tile of the grid's origin, which the moved grid does not cover"
  }
  set origins [list [list [lindex $xs 0] [lindex $ys 0]] \
    [list [expr {[lindex $xs 0] + $tile_x / 2}] [expr {[lindex $ys 0] + $tile_y / 2}]]]
  set counted {}
  set left_out 0
  foreach pass {0 1} {
    lassign [lindex $origins $pass] origin_x origin_y
    if {$pass} {
      $grid resetGrid
      $grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step_x + 1}] $step_x
      $grid addGridPatternY $origin_y [expr {([$die yMax] - $origin_y) / $step_y + 1}] $step_y
    }
    set seen {}
    set piece 0
    for {set px $bx1} {$px < $bx2} {incr px [expr {12 * $tile_x}]} {
      for {set py $by1} {$py < $by2} {incr py [expr {12 * $tile_y}]} {
        set piece_box [list $px $py [expr {min($bx2, $px + 12 * $tile_x)}] [expr {min($by2, $py + 12 * $tile_y)}]]
        incr piece
        drt::check_drc -box $piece_box -output_file ${stem}_${pass}_$piece.rpt
        foreach marker [read_markers ${stem}_${pass}_$piece.rpt $micron] {
          dict set seen $marker 1
        }
      }
    }
    foreach marker [dict keys $seen] {
      lassign $marker kind layer sources x1 y1 x2 y2
      set distance [expr {min([tile_edge_distance $x1 $x2 $origin_x $tile_x], [tile_edge_distance $y1 $y2 $origin_y $tile_y])}]
      if {$distance <= $micron / 10} {
        incr left_out
      } else {
        dict set counted $marker 1
      }
    }
  }
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] [llength $xs] $step_x
  $grid addGridPatternY [lindex $ys 0] [llength $ys] $step_y
  if {[$grid getGridX] ne $xs || [$grid getGridY] ne $ys} {
    error "rule_check: the gcell grid was not put back"
  }
  puts "ECO: rule check over [lmap v $box { format %.3f [expr {$v / double($micron)}] }] um: [dict size $counted] markers count, $left_out left out at tile edges"
  foreach marker [dict keys $counted] {
    lassign $marker kind layer sources x1 y1 x2 y2
    puts "ECO:   $kind on $layer, $sources at ([expr {$x1 / double($micron)}], [expr {$y1 / double($micron)}]) um"
  }
  return [dict keys $counted]
}
