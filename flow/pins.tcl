# Each interface gets its edge. place_pins then orders the pins within it after the cells they serve.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set middle [expr {$width / 2}]

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# PIXEL INPUT
# West edge above the keep-out and its halo, beside the ingest column
set above_keepout [expr {$::env(KEEPOUT_SIZE) + $::env(KEEPOUT_HALO) + 1}]
set_io_pin_constraint -region left:$above_keepout-[expr {$height - 1}] -pin_names [ports_like $block {pix_*}]

# ENTROPY-CODER OUTPUT
set_io_pin_constraint -region right:1-[expr {$height - 1}] -pin_names [ports_like $block {ec_*}]

# CU COST
# South edge east of the middle, where mode decision sits across the core
set_io_pin_constraint -region bottom:[expr {$middle + 5}]-[expr {$width - 1}] -pin_names [ports_like $block {cost_*}]

# CORE CLOCK AND RESET
# The clock tree starts from the middle of the south edge.
set_io_pin_constraint -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names [ports_like $block {clk rst_n}]

# REGISTER BUS AND TEST
set_io_pin_constraint -region top:1-[expr {$width - 1}] \
  -pin_names [ports_like $block {apb_* pclk presetn test_mode scan_en scan_in* scan_out*}]
