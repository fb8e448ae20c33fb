set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set name ellsworth_plt
source [file dirname [info script]]/interfaces.tcl
unset -nocomplain ::env(SIGNOFF_MODE)

# NETLIST AND PARASITICS AS THE CHIP READS THEM
source $views/work/libraries.tcl
define_corners SS FF
suppress_msg 1212
foreach corner {SS FF} {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/$name.v
link_design $name
foreach corner {SS FF} {
  read_spef -corner $corner $views/$name.spef
}

set input [open $views/${name}_$mode.sdc]
set constraints [read $input]
close $input
foreach word {source ::env at_mean_arrival} {
  if {[string first $word $constraints] >= 0} {
    error "${name}_$mode.sdc holds '$word' and does not stand alone"
  }
}
read_sdc $views/${name}_$mode.sdc

# AGAINST THE SUMMARY FROM constraints/
set input [open $views/work/port_summary_$mode.txt]
set expected [lsearch -all -inline -glob [split [read $input] \n] "$mode *"]
close $input
set found [port_summary $mode $interfaces]
set faults 0
foreach want $expected have $found {
  if {$want ne $have} {
    puts "Fault: constraints/ gives {$want}, ${name}_$mode.sdc gives {$have}"
    incr faults
  }
}
if {[llength $expected] == 0 || $faults} {
  error "${name}_$mode.sdc: $faults of [llength $expected] interface lines differ from the port summary"
}
puts "${name}_$mode.sdc: [llength $found] interface lines equal the port summary from constraints/$mode.sdc"
